# vikingite-l2t

vikingite-l2t is the triple-modular-redundant L2 tag and coherence-state
pipeline of a radiation-hardened quad-core space processor, in IHP SG13G2,
one hard macro for 120 MHz and a 133 MHz speed grade. The 256 KB, 2-way L2
is split into four address-interleaved banks. Each bank is one hardened
partition, `l2t_bank`, placed four times, which keeps three voted copies of
its tag and MESI array in three 512x32 two-port SRAMs and runs every lookup
in three identical lanes. The top, `l2t_top`, holds the 4x4 crossbar from
the core ports, the snoop port with its configuration packets, the
data-array command ports, the scrub and invalidation walker, the power
sequencer and the isolation clamps. The banks sit on the board-switched rail
VDD_TAG and the top on VDD.

![Routed top level after the ECO, 6000 x 1200 um, the one layout of both grades: the four banks with their SRAMs, the top's cells coloured by unit, spare cells among them, in the west end and the north and south strips, the floorplan fences dashed, and the VDD, VDD_TAG and VSS rails (TopMetal2, with TopMetal1 paler)](doc/l2t_top.png)

## Release 1.4

Release 1.4 is commit f990dc7: one hard macro for two speed grades, `clk`
at 8.333 ns (120 MHz) and at 7.5 ns (133 MHz). Each level is laid out once
under `build/`, closed at 7.5 ns, and signed off at both periods; `GRADE=133`
selects only the period of the sign-off and of the project's checks
(specification, "Speed grades"). The function is release 1.2's: the RTL of
release 1.1 with the metal-only ECO of `eco/`, which votes each bank guard's
clamp enables on spare cells of the routed top, made on the new base.

- The top's pins are placed by design from the pin table of the
  specification ("Pins"), in bus order at a fixed pitch, and checked against
  it on the floorplan and the final layout, in CI and in `make signoff`.
  They differ from both layouts of release 1.3 and are kept from now on.
- The top's block reset reaches its 372 pins through a planned tree 6
  buffers deep, in place of a repair chain 41 deep, and the net that sets
  the four loss flags is a planned line of six buffers.
- A planned clock trunk with balanced taps was tried (k1) and did not beat
  the tree from the mux on the loops or the port registers' spread, so the
  tree stays (`runs/one_macro.rst`).

The release run r15 ran `make signoff SIGNOFF_FLAGS=--record` once, from one
clean clone at f990dc7: the layouts, every configuration at its period and
the project's checks at both periods. `make handoff` then wrote one folder
of views, and `signoff run --release` ran on every configuration
(`runs/one_macro.rst`).

| configuration | period | whole run | release run |
|---|---|---|---|
| `l2t_bank` | 8.333 ns | b25: SIGNOFF OPEN, 28 passed, open: mutants | b27: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_bank_133` (same bank) | 7.5 ns | b26: SIGNOFF OPEN, 28 passed, open: mutants | b28: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` (base top) | 8.333 ns | t27: SIGNOFF OPEN, 29 passed, open: levels | t28: SIGNOFF FAIL, 30 passed, failed: levels |
| `l2t_top_eco` (ECO'd top) | 8.333 ns | e6: SIGNOFF OPEN, 30 passed, open: levels | e8: SIGNOFF FAIL, 31 passed, failed: levels |
| `l2t_top_133` (same ECO'd top) | 7.5 ns | e7: SIGNOFF OPEN, 30 passed, open: levels | e9: SIGNOFF FAIL, 31 passed, failed: levels |

Nothing is signed off, since no run ends SIGNOFF PASS. Every other check of
sign-off passes at both periods, DRC, LVS, timing in every mode and corner,
IR drop and the outline goals among them, and for the ECO the frozen base
layers and its goals of no cell added, removed, resized or moved. The
project's own checks of `make signoff` pass at both periods (14 steps each).
What stays open is listed under Status below.

Release 1.3 (commit d0673fc, release run r14, `runs/release_1_3.rst`) had
one layout for each grade; a clean clone of d0673fc rebuilt r14's five final
DEFs byte for byte while release 1.4 was built. Release 1.2 (commit 2ba5517,
r12), 1.1 (e6b8ff1, r10) and 1.0 (2d26d40, r9) are each rebuilt by their
commit, as checked during releases 1.3 and 1.2.

The hand-off views go to `build/handoff/`, one folder for both grades, with
`MANIFEST.txt` naming both grades and their periods, each file's level,
kind, corner or grade and mode, checksum, the commit and the run:

| file | contents |
|---|---|
| `l2t_top.gds` | full stream, banks, SRAMs and cells merged, as DRC and LVS read it |
| `l2t_top.lef` | abstract, pins as in the pin table, supply pins at the TopMetal2 taps, every layer obstructed |
| `l2t_top_{slow,typ,fast}.lib` | Liberty timing models, functional mode, for both grades (`runs/timing_views.rst`) |
| `l2t_top.v`, `l2t_top_*.spef` | netlist and sign-off's SPEF of the top's wires at each corner |
| `l2t_top_120.{func,func_iso,scan_shift}.sdc` | SDC by mode at 120 MHz, written on the final layout, standing alone |
| `l2t_top_133.{func,func_iso,scan_shift}.sdc` | the same at 133 MHz |
| `l2t_bank.lef`, `l2t_bank_*.lib`, `l2t_bank.v`, `l2t_bank_*.spef` | the partition's abstract, timing models, netlist and SPEF |
| `l2t.upf` | power intent |

To rebuild them: `make signoff`, then `make handoff HANDOFF_RUN=name`. The
integration notes (`doc/integration.rst`) give the pins, taps, currents,
the drop left to the chip, the clock insertion and the power sequence.

## Targets and results

Every figure below is from the release run r15 at commit f990dc7
(`runs/one_macro.rst`). b25 and b26 are the bank's sign-offs at 8.333 and
7.5 ns, e6 and e7 the ECO'd top's, which is handed off. See
`runs/README.rst` for every run and `runs/signoff.csv` for the recorded
figures.

| target | limit | 120 MHz | 133 MHz |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +1.143 ns (b25), top +1.120 ns (e6), flat +0.954 ns | bank +0.310 ns (b26), top +0.287 ns (e7), flat +0.121 ns |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.101 ns, top +0.109 ns, flat +0.099 ns | the same |
| period in sign-off | 8.333 and 7.5 ns | `period_ns` 8.333, benches at 8.333 ns | `period_ns` 7.5, benches and sweeps at 7.5 ns |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast | the same |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | the same |
| scan chains | full scan, no chain across levels | 4 per bank (417 flops each, 18 of them spare in all), 4 in the top (451 each, 52 spare), shifted through all 20 on the routed netlists | the same layout |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 65.65%) | 100.00% (65.65%) |
| snoop latency | at most 8 cycles | 8 | 8 |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | the same |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass; worst class scan in +1.131 ns | the same; worst class scan in +0.298 ns, snoop in +0.658 ns |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | the same layout |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,322 and 7,200,000 um2 | the same |
| pins | the pin table | 426 pins, 0 off the table (floorplan and final) | the same layout |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 54.72% routed | the same |
| copies of a lane's sequential cell | at least 10 um apart | 15.84 um at the closest | the same |
| copies of a voted guard register | at least 10 um apart | 27.84 um (ECO, spare flops) | the same |
| spare cells | about 1% of the cell area, or derived | bank 189 cells (0.93%), top 546 (3.20%) | the same |
| ECO | metal only | 0 cells added, removed, resized or moved, 98 nets routed again | the same ECO'd top |
| cells | about 71,000 | 72,250 synthesized (4 x 16,751, base top 5,246) | the same |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | the same |
| power at the peak workload's steady window | none stated | bank 39.22 mW, top with four banks 179.21 mW | bank 43.58 mW, top with four banks 199.14 mW |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.612%, VDD_TAG 0.293%, VSS 0.779% | VDD 0.680%, VDD_TAG 0.325%, VSS 0.865% |
| static IR drop, level share at peak power | 0.8% a level | top VSS 0.590% the largest | top VSS 0.655% the largest |
| DRC, LVS | clean | clean at both levels, base and ECO | the same layout |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in the stricter copy of the kit's deck on the ECO'd top's GDS (31 rules) | the same GDS |
| timing views against the layout | within 0.1 ns a port | `make bank-view-compare` and `make top-view-compare` pass at slow, typical and fast | the same at 7.5 ns |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists, base and ECO: 6,672 flops, 192 latches and 12 SRAMs forced unknown in each off period | the same at 7.5 ns |

Power and drop count the workload's steady window alone, in which every bank
and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`), at each grade's clock. Flat timing reads both
levels' sign-off parasitics with the kit's cell Liberty (revision 0.1.4),
where sign-off reads the platform's copy (0.1.3). Release 1.3's worst 120
MHz path, the configuration register into bank 3's `inj_bit[2]` (+0.124 ns),
has +1.401 ns at 8.333 ns and +0.568 ns at 7.5 ns. The 4.0 ns bound on
`tag_pwr_good` to bank 3's loss-flag copy has +1.386 ns at both periods.

## Status

Not signed off. At both periods the bank's run ends SIGNOFF OPEN on its
mutants alone, and the tops' runs (t27, e6 and e7) end SIGNOFF OPEN on
levels alone, which waits for the bank's PASS. This is the expected end
state while the mutant row stays open.

Closed:

- One macro for both grades: the bank and the top are laid out once at
  7.5 ns, and the same layouts pass every check of sign-off but mutants (b25,
  b26: 28 passed) and levels (t27: 29, e6 and e7: 30 passed) at 8.333 and
  7.5 ns. Flat timing passes in every mode at slow and fast at both periods.
  The design review rows H1 to H5 are covered in `doc/design_review.rst`.
- The top's pins by design: every pin at its place in the pin table, held
  to it by `make top-check-pins` on the floorplan (in CI, with a self-test
  that fails a pin moved by one pitch) and by `make top-check-pins-final`
  on the final layout.
- The top's block reset through a planned tree 6 buffers deep (78 buffers,
  latest pin 2.79 ns after the mux at slow on the flow's extraction), where
  repair had made a chain 41 deep reaching 6.01 ns; the lane reset trees
  stay 5 deep with skew at most 0.29 ns.
- The ECO made on the new base, with the frozen base layers, ports, pins,
  outline and clock tree unchanged and no cell added, removed, resized or
  moved, signed off at both periods (e6, e7). Each copy upset in each
  sequencer state changes no port and no clamp enable, on the patched RTL
  and on the ECO'd netlist at both periods (`make eco-tests`).
- The period reaches every check: each of the project's benches prints the
  period it ran at and make fails a run at the other grade's, and the
  torn-capture sweeps span one period at each grade.
- The handed-off views against the layout (`make bank-view-compare`, `make
  top-view-compare`) at both periods, which release 1.3 did not run.
- Flat timing, IR drop at the peak workload's window within every share, the
  netlist runs, the review runs, the lane-fault proofs and the closed-clamp
  forces, at both periods, each check with a self-test that fails on a bad
  input. `make ci` passes from a clean clone with an empty home folder
  (11 minutes 51 seconds at 4aae5fc).

Open (each sign-off row is in `signoff/pending`):

- Bank mutants at both periods, a `tool:` row. Sign-off's help says its
  proof cuts out latches and instances, clock gates aside, but the run cuts
  the lanes' clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the
  SRAM. A fault in one lane that the vote hides at every bank port then
  survives: 6 of 9 general and 8 of 13 control mutants are caught in b25
  and b26, and 6 of 9 and 7 of 13 in the release runs, against 85% and 70%.
  It was tried again in this release with the same result. `make
  lane-fault-proofs` stands in: it proves the eight survivors of a whole run
  equal to the bank at its ports and SRAM pins (`runs/bank_mutants.rst`).
- The levels check of every top, until the bank's run says PASS.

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
- Bank utilization is 54.72% routed, near the top of its 53% +- 2 band.
- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3. The flow therefore
  repairs the top's extracted routes with 0.3 ns of setup margin, and keeps
  1.0 ns in hand on the guards' clamp-enable paths for the ECO's vote.
- The top's clock insertion is 3.33 ns at slow at the port registers (sign-off's
  clock latency 4.60 ns, that of `scan_clk`), and 5% OCV on the tree's
  uncommon part still costs the cross-die loops. The balanced trunk that was
  tried did not help (`runs/one_macro.rst`).
- The layout tool's noise estimate lists reset-tree nets of both levels as
  nets that a switching neighbour could flip. Sign-off has no such check,
  and the nets are neither spaced nor shielded; a trial of double spacing on
  the top's did not clear the tool's warning, so it was not kept.
- The project's RTL benches that read `rtl/` as it stands run the unpatched
  guard; the patched guard is run by the vote upsets, the clamp forces, the
  netlist runs and the 133 MHz bank's sign-off bench.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power.

## RTL changes

The RTL was frozen at 76b60e4. It changed once since, at b5e62b8, to give each
bank its guard, with the reason from the run record "Bank: lane separation"
in the commit message. Releases 1.2 to 1.4 leave `rtl/` as it is: the vote
of the clamp enables is the patch `eco/l2t_bank_guard.patch`, which make
applies to a copy of the RTL for the ECO's synthesis, sign-off and tests.
Any further change needs a reason
from a report, a review finding or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `l2t_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking testbench `l2t_tb` and the reference model |
| `tests/` | cases the project writes (`tests/cases/`), netlist benches (`tests/netlist/`), the upset benches (`tests/upset/`), the bank's own bench (`tests/bank/`), the lane-fault proofs (`tests/formal/`), the ECO's upset bench (`tests/eco/`), the closed-clamp forces (`tests/clamp/`) |
| `model/` | Murphi models of the coherence messages and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, for the bank and the top |
| `eco/` | the metal-only ECO of the top, for both grades: its RTL patch, its script and its make fragment |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the review runs, lane-fault proofs, bank bench, loss-copy runs, the ECO's upset runs on the patched RTL and the closed-clamp forces, with their self-tests; the bank flow with its floorplan and lane spacing checks and equivalence proof; early sign-off of both levels; the top's pins against the pin table, with its self-test |
| `make signoff` | rebuilds both levels from a clean checkout to GDS at 7.5 ns, makes the ECO on the routed top, runs sign-off on all five configurations at their periods and the project's own checks at both periods |
| `make GRADE=133 ...` | a check or sign-off target at 7.5 ns, with its results in `build/grade_133`; the layouts are the same |
| `make path-classes` | the worst setup path of each path class of the bank and of the handed-off top, with its clock terms, on sign-off's extraction |
| `make top-eco`, `make top-eco-signoff` | the ECO on the base's final top, and its own sign-off (`signoff/l2t_top_eco.toml`, or `l2t_top_133.toml` with `GRADE=133`) |
| `make top-check-pins`, `-final`, `-selftest` | the top's pins against the pin table on the floorplan and the final layout, and the self-test |
| `make eco-tests`, `make clamp-forces`, `make guard-upsets` | the ECO's upset runs, the closed-clamp forces and the guard upset analysis (about 18 minutes, `-eco` for the patched guard); each has a `-selftest` |
| `make check-copy-spacing`, `make spare-report` | the spacing of the voted copies of the handed-off top, and the spare cells apart from the function's |
| `make model` | runs the two Murphi models (outside CI) |
| `make review-sims`, `make lane-faults` | the review runs and the lane-fault proofs with the bank's bench; each has a `-selftest` target that must fail on a bad input |
| `make bank-check-lane-spacing`, `-final` | the spacing of the three copies of every sequential cell of a lane, in the placed and the routed bank |
| `make antenna-strict` | the stricter antenna deck on the handed-off top's final GDS (about 11 minutes; `-selftest` on a bad case) |
| `make pictures` | the layout pictures of this page and of `runs/`, from the final DEF |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views of the ECO'd top and of the bank, with an SDC set for each grade, and their manifest in `build/handoff/`, after `make signoff` |
| `make bank-view-compare`, `make top-view-compare` | each level's Liberty views against its layout, port by port, at slow, typical and fast |
| `make loss-copies` | one loss-flag copy set alone at each offset after a snoop hit (with `-selftest`) |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
