# vikingite-l2t

vikingite-l2t is the triple-modular-redundant L2 tag and coherence-state
pipeline of a radiation-hardened quad-core space processor, in IHP SG13G2 at
120 MHz. The 256 KB, 2-way L2 is split into four address-interleaved banks.
Each bank is one hardened partition, `l2t_bank`, placed four times, which keeps
three voted copies of its tag and MESI array in three 512x32 two-port SRAMs and
runs every lookup in three identical lanes. The top, `l2t_top`, holds the 4x4
crossbar from the core ports, the snoop port with its configuration packets,
the data-array command ports, the scrub and invalidation walker, the power
sequencer and the isolation clamps. The banks sit on the board-switched rail
VDD_TAG and the top on VDD.

![Routed top level after the ECO, 6000 x 1200 um: the four banks with their SRAMs, the top's cells coloured by unit, spare cells among them, in the west end and the north and south strips, the floorplan fences dashed, and the VDD, VDD_TAG and VSS rails (TopMetal2, with TopMetal1 paler)](doc/l2t_top.png)

## Release 1.2

Release 1.2 is commit 2ba5517. Its release run r12 rebuilt both levels from a
clean clone with `make signoff`, made the metal-only ECO on the routed top and
signed it off under its own configuration, wrote the hand-off views from the
ECO'd top with `make handoff`, and ran `signoff run --release` on each
configuration (`runs/release_1_2.rst`). Both levels now carry spare cells, the
bank 9 clusters on a grid and the top 26 beside its guards, sequencer and port
stages, with their flops clocked and on the scan chains. The ECO uses them
once: each bank guard's two clamp-enable registers become three copies with a
vote, since one upset of the single register could lose a queue credit for
good (`runs/spares_and_eco.rst`). The RTL of release 1.1 is unchanged; the
ECO's change is the patch `eco/l2t_bank_guard.patch`. A first release run,
r11 at 9b02979, failed `make signoff` on the ECO netlist's scan chains, where
the vote had taken a buffer that the chain shared; the ECO script was fixed
and r12 run from a new clean clone.

| configuration | whole run | release run |
|---|---|---|
| `l2t_bank` | b19: SIGNOFF OPEN, 28 passed, open: mutants | b20: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` (base) | t21: SIGNOFF OPEN, 29 passed, open: levels | t22: SIGNOFF FAIL, 30 passed, failed: levels |
| `l2t_top_eco` | e2: SIGNOFF OPEN, 30 passed, open: levels | e3: SIGNOFF FAIL, 31 passed, failed: levels |

Nothing is signed off, since no run ends SIGNOFF PASS. Every other check of
sign-off passes in every configuration, DRC, LVS, timing in every mode and
corner, IR drop, the outline goals and, for the ECO, the frozen base layers
and its goals of no cell added, removed or moved. The project's own checks in
`make signoff` pass too. What stays open is listed under Status below: the
bank's mutant row, which rests on a fault of the sign-off command and has the
lane-fault proofs standing in, and the top's levels checks that follow from
it.

Release 1.1 (commit e6b8ff1, release run r10, `runs/release_1_1.rst`) and
release 1.0 (commit 2d26d40, release run r9, `runs/release_1_0.rst`) ended on
the same rows, without spare cells, the 1.0 layout also with the lane
register copies side by side. A clean clone at either commit still rebuilds
both final DEFs byte for byte with `make bank-views top-gds`, as checked again
while release 1.2 was built.

The hand-off views go to `build/handoff/`, with `MANIFEST.txt` giving each
file's level, kind, corner or mode, checksum, commit and run:

| file | contents |
|---|---|
| `l2t_top.gds` | full stream, banks, SRAMs and cells merged, as DRC and LVS read it |
| `l2t_top.lef` | abstract, supply pins at the TopMetal2 taps, every layer obstructed |
| `l2t_top_{slow,typ,fast}.lib` | Liberty timing models, functional mode (`runs/timing_views.rst`) |
| `l2t_top.v`, `l2t_top_*.spef` | netlist and sign-off's SPEF of the top's wires at each corner |
| `l2t_top.{func,func_iso,scan_shift}.sdc` | SDC by mode, written on the final layout, standing alone |
| `l2t_bank.lef`, `l2t_bank_*.lib`, `l2t_bank.v`, `l2t_bank_*.spef` | the partition's abstract, timing models, netlist and SPEF |
| `l2t.upf` | power intent |

To rebuild them: `make signoff`, then `make handoff HANDOFF_RUN=name`. The
integration notes (`doc/integration.rst`) give the pins, taps, currents, the
drop left to the chip, the clock insertion and the power sequence.

## Targets and results

Every figure below is from the release run r12 at commit 2ba5517, in which
b19 is the bank's sign-off, t21 the base top's and e2 the ECO'd top's,
followed by the project's checks of `make signoff` (`runs/release_1_2.rst`).
The top's figures are the ECO'd top's, which is handed off. See
`runs/README.rst` for every run and `runs/signoff.csv` for the recorded
figures.

| target | limit | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.640 ns, top +0.862 ns, flat +0.605 ns | b19, e2, r12 flat |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.156 ns, top +0.105 ns, flat +0.052 ns | b19, e2, r12 flat |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast | e2 |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | e2 |
| scan chains | full scan, no chain across levels | 4 per bank (417 flops each, 18 of them spare in all), 4 in the top (451 each, 52 spare), shifted through all 20 on the routed netlists | r12 netlist runs |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 65.65%) | b19 bench |
| snoop latency | at most 8 cycles | 8 | b19 bench |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | b19 bench |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass | e2 |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | r12 figures |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,300 and 7,200,000 um2 | b19, e2 goals |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 53.7% placed, 54.9% routed | r12 figures |
| copies of a lane's sequential cell | at least 10 um apart | 15.84 um at the closest, 566 cells a lane | r12 lane spacing |
| copies of a voted guard register | at least 10 um apart | 27.84 um at the closest, 8 registers | r12 copy spacing |
| spare cells | about 1% of the cell area, or derived | bank 189 cells (0.92%), top 546 (3.18%) | `make spare-report` on r12 |
| ECO | metal only | 0 cells added, removed, resized or moved, 101 nets routed again | e2 frozen |
| cells | about 71,000 | 71,579 synthesized (4 x 16,594 in the banks, 5,203 in the base top) | b19, t21 |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | b19, e2 |
| power at the peak workload's steady window | none stated | bank 39.19 mW, top with four banks 178.33 mW | b19, e2 |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.588%, VDD_TAG 0.294%, VSS 0.738% | r12 figures |
| static IR drop, level share at peak power | 0.8% a level | bank VDD 0.032%, VSS 0.029%; top VDD 0.470%, VDD_TAG 0.204%, VSS 0.561% | b19, e2 |
| DRC, LVS | clean | clean at both levels, base and ECO | b19, t21, e2 |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in a stricter copy of the kit's deck on the ECO'd top's GDS (31 rules) | r12 GDS, `make antenna-strict` |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists, base and ECO: 6,672 flops, 192 latches and 12 SRAMs forced unknown in each off period | r12 netlist runs |

Power and drop count the workload's 3,000-cycle steady window alone, in which
every bank and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`). Flat timing reads both levels' sign-off parasitics
with the kit's cell Liberty (revision 0.1.4), where sign-off reads the
platform's copy (0.1.3). The top's worst setup item in sign-off is the port
budget from `scan_in[15]` into bank 3, and the 4.0 ns bound on `tag_pwr_good`
to bank 3's loss-flag copy now has +1.947 ns (specification, "Bound on
tag_pwr_good"). Flat timing's worst hold at fast is a core port's output
register to its result pin.

## Status

Not signed off. The bank's run b19 ends SIGNOFF OPEN on its mutants alone,
and the base top's run t21 and the ECO's run e2 end SIGNOFF OPEN on levels
alone, which waits for the bank's PASS. This is the expected end state while
the mutant row stays open.

Closed:

- The bank passes every check of sign-off but mutants (b19: 28 passed), the
  outline goal and the locked limits among them.
- The base top passes every check but levels (t21: 29 passed), and so does
  the ECO'd top (e2: 30 passed), whose frozen check finds no change to the
  base layers, ports, pins, outline or clock tree, whose equivalence checks
  hold it to the patched RTL, and whose goals hold no cell added, removed or
  moved.
- Spare cells in both levels, clocked and on the chains, and one metal-only
  ECO that uses them: each guard's clamp enables voted in three copies at
  least 27.84 um apart (`make eco-check-copy-spacing`). Each copy upset in
  each sequencer state changes no port and no clamp enable, on the patched
  RTL and on the ECO netlist (`make eco-tests`, with self-tests that fail on
  the unpatched guard and the base netlist). The plan was reviewed before
  the patch (design review rows R29 to R31), and the upsets of every guard
  register and blanking flop are listed in the specification ("Upsets in the
  guards", `make guard-upsets` and `guard-upsets-eco`).
- A bank output that passes a closed clamp is caught by `make clamp-forces`,
  which the sign-off's bench, kept at the ports, cannot do.
- The copies of every lane's sequential cell lie at least 15.84 um apart,
  against the 10 um of the specification (`make
  bank-check-lane-spacing-final`, in CI and in `make signoff`).
- The named cross-die paths of every bank are reported by `make flat-timing`
  itself, and the 4.0 ns bound on `tag_pwr_good` is derived in the
  specification.
- Timing views of both levels follow one derate convention and are held
  against the layouts (`make bank-view-compare`, `make top-view-compare`).
- Flat timing across the hierarchy in every mode at slow and fast, IR drop
  at the peak workload's window within every share, the netlist runs on the
  base and the ECO'd top, the review runs and the lane-fault proofs, each
  check with a self-test that fails on a bad input. `make ci` passes from a
  clean clone with an empty home folder, in 9 minutes at 8786fa2, whose
  build is that of 2ba5517, and in 11 minutes 24 seconds at 9b02979.

Open (each sign-off row is in `signoff/pending`):

- Bank mutants, a `tool:` row. Sign-off's help says its proof cuts out
  latches and instances, clock gates aside, but the run cuts the lanes'
  clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the SRAM. A
  fault in one lane that the vote hides at every bank port then survives:
  6 of 9 general and 8 of 13 control mutants are caught in b19, against 85%
  and 70%. `make lane-fault-proofs` stands in: it proves the eight remaining
  survivors equal to the bank at its ports and SRAM pins
  (`runs/bank_mutants.rst`).
- The levels check of the base top and of the ECO, until the bank's run says
  PASS.

Known weaknesses, found by reading the layouts, reports and upset runs:

- The 36 blanking flops, the loss-flag copies and `walk_ready_q` are single
  top flops. An upset of the snoop unit's blanking flop answers a hit in M as
  a miss while the EVICT with supply still leaves (review row R32, serious);
  a vote of them needs 72 spare flops, more than the top holds, so it waits
  for a change of the RTL.
- The voters and the rest of each lane's logic are not held apart, so a
  transient that reaches two lanes' registers at one edge defeats the vote
  (specification, "Separation of the copies").
- A bank spare flop used as a lane register's copy would not be seen by the
  lane spacing check, which knows lane cells by name.
- Bank utilization is 54.9% routed, near the top of its 53% +- 2 band.
- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power.

## RTL changes

The RTL was frozen at 76b60e4. It changed once since, at b5e62b8, to give each
bank its guard, with the reason from the run record "Bank: lane separation"
in the commit message. Release 1.2 leaves `rtl/` as it is: the vote of the
clamp enables is the patch `eco/l2t_bank_guard.patch`, which make applies to
a copy of the RTL for the ECO's synthesis, sign-off and tests. Any further
change needs a reason from a report, a review finding or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `l2t_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking testbench `l2t_tb` and the reference model |
| `tests/` | cases the project writes (`tests/cases/`), netlist benches (`tests/netlist/`), the upset benches (`tests/upset/`), the bank's own bench (`tests/bank/`), the lane-fault proofs (`tests/formal/`), the ECO's upset bench (`tests/eco/`), the closed-clamp forces (`tests/clamp/`) |
| `model/` | Murphi models of the coherence messages and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, for the bank and the top |
| `eco/` | the metal-only ECO of the top: its RTL patch, its script and its make fragment |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | the design descriptions read by sign-off |
| `upf/` | the power intent |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the run table and a record of each run that decided something |

## Using it

The tools needed are the installed sign-off command `signoff`, Verilator, the
Murphi compiler `rumur` (for `make model` only), Python 3, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`. The kit
is IHP SG13G2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the review runs, lane-fault proofs, bank bench, loss-copy runs, the ECO's upset runs on the patched RTL and the closed-clamp forces, with their self-tests; the bank flow with its floorplan and lane spacing checks and equivalence proof; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, makes the ECO on the routed top, and runs sign-off on the bank, the base top and the ECO'd top and the project's own checks |
| `make top-eco`, `make top-eco-signoff` | the ECO on the base's final top, and its own sign-off (`signoff/l2t_top_eco.toml`) |
| `make eco-tests`, `make clamp-forces`, `make guard-upsets` | the ECO's upset runs, the closed-clamp forces and the guard upset analysis (about 18 minutes, `-eco` for the patched guard); each has a `-selftest` |
| `make eco-check-copy-spacing`, `make spare-report` | the spacing of the voted copies, and the spare cells apart from the function's |
| `make model` | runs the two Murphi models (outside CI) |
| `make review-sims`, `make lane-faults` | the review runs and the lane-fault proofs with the bank's bench; each has a `-selftest` target that must fail on a bad input |
| `make bank-check-lane-spacing`, `-final` | the spacing of the three copies of every sequential cell of a lane, in the placed and the routed bank |
| `make antenna-strict` | the stricter antenna deck on the ECO'd top's final GDS (about 11 minutes; `-selftest` on a bad case) |
| `make pictures` | the layout pictures of this page and of `runs/`, from the final DEF |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views of the ECO'd top and of the bank and their manifest in `build/handoff/`, after `make signoff` |
| `make bank-view-compare`, `make top-view-compare` | each level's Liberty views against its layout, port by port, at slow, typical and fast |
| `make loss-copies` | one loss-flag copy set alone at each offset after a snoop hit (with `-selftest`) |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
