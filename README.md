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

![Routed top level, 6000 x 1200 um: the four banks with their SRAMs, the top's cells coloured by unit in the west end and the north and south strips, the floorplan fences dashed, and the VDD, VDD_TAG and VSS rails (TopMetal2, with TopMetal1 paler)](doc/l2t_top.png)

## Release 1.1

Release 1.1 is commit e6b8ff1. Its release run r10 rebuilt both levels from a
clean clone with `make signoff`, wrote the hand-off views with `make handoff`,
and ran `signoff run --release` at each level (`runs/release_1_1.rst`). Since
1.0 each bank holds the three copies of every lane's sequential cell at least
15 um apart, and the top has a guard beside each bank with that bank's copy of
the loss flag, its clamp enables and a register of its `walk_ready`, so that
neither the clamp enables nor `walk_ready` cross the die twice on their way
(`runs/guards_and_lane_columns.rst`).

| level | whole run | release run |
|---|---|---|
| `l2t_bank` | b15: SIGNOFF OPEN, 28 passed, open: mutants | b16: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` | t17: SIGNOFF OPEN, 29 passed, open: levels | t18: SIGNOFF FAIL, 30 passed, failed: levels (the bank's run is not PASS) |

Nothing is signed off, since no run ends SIGNOFF PASS. Every other check of
sign-off passes at both levels, DRC, LVS, timing in every mode and corner, IR
drop and the outline goals among them, and so do the project's own checks in
`make signoff`, the lane spacing among them. What stays open is listed under
Status below: the bank's mutant row, which rests on a fault of the sign-off
command and has the lane-fault proofs standing in, and the top's levels check
that follows from it.

Release 1.0 (commit 2d26d40, release run r9, `runs/release_1_0.rst`) ended
the same way on the same two rows, with the lane register copies side by
side. A clean clone at its commit still rebuilds both layouts byte for byte.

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

Every figure below is from the release run r10 at commit e6b8ff1, in which
b15 is the bank's sign-off and t17 the top's, followed by the lane spacing
check, the netlist runs, the review runs, the lane-fault proofs, flat timing
and the figures that sign-off does not measure (`runs/release_1_1.rst`). See
`runs/README.rst` for every run and `runs/signoff.csv` for the recorded
figures.

| target | limit | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.689 ns, top +0.286 ns, flat +0.267 ns | b15, t17, r10 flat |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.076 ns, top +0.105 ns, flat +0.047 ns | b15, t17, r10 flat |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast, 69 slack items | t17 |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | t17 |
| scan chains | full scan, no chain across levels | 4 per bank (412 or 413 flops each), 4 in the top (438 each), shifted through all 20 on the routed netlists | r10 netlist runs |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 65.65%) | b15 bench |
| snoop latency | at most 8 cycles | 8 | b15 bench |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | b15 bench |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass | t17 |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | r10 figures |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,300 and 7,200,000 um2 | b15, t17 goals |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 54.5% routed | r10 figures |
| copies of a lane's sequential cell | at least 10 um apart | 15.84 um at the closest, 566 cells a lane | r10 lane spacing |
| cells | about 71,000 | 71,581 synthesized (4 x 16,594 in the banks, 5,205 in the top) | b15, t17 |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | b15, t17 |
| power at the peak workload's steady window | none stated | bank 38.45 mW, top with four banks 174.84 mW | b15, t17 |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.602%, VDD_TAG 0.289%, VSS 0.753% | r10 figures |
| static IR drop, level share at peak power | 0.8% a level | bank VDD 0.032%, VSS 0.035%; top VDD 0.482%, VDD_TAG 0.200%, VSS 0.568% | b15, t17 |
| DRC, LVS | clean | clean at both levels | b15, t17 |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in a stricter copy of the kit's deck on the top's GDS (31 rules) | r10 GDS, `make antenna-strict` |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists: 6,600 flops, 192 latches and 12 SRAMs forced unknown in each off period | r10 netlist runs |

Power and drop count the workload's 3,000-cycle steady window alone, in which
every bank and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`). Flat timing reads both levels' sign-off parasitics
with the kit's cell Liberty (revision 0.1.4), where sign-off reads the
platform's copy (0.1.3). The top's worst setup path in sign-off is the
4.0 ns bound from the `tag_pwr_good` pin at the west end to bank 3's
loss-flag copy at the east end, and flat timing's worst hold is inside a bank,
from one lane's S3 register to another lane's SRAM write data.

## Status

Not signed off. The bank's run b15 ends SIGNOFF OPEN on its mutants alone, and
the top's run t17 ends SIGNOFF OPEN on levels alone, which waits for the
bank's PASS. This is the expected end state while the mutant row stays open.

Closed:

- The bank passes every check of sign-off but mutants (b15: 28 passed), the
  outline goal and the locked limits among them.
- The top passes every check but levels (t17: 29 passed), DRC, LVS, mutants
  and the outline goal among them.
- The copies of every lane's sequential cell (flip-flops, reset synchronizer
  stages and clock gates) lie at least 15.84 um apart, against the 10 um of
  the specification, in the bank flow's lane columns. `make
  bank-check-lane-spacing-final` checks it in CI and in `make signoff`; it
  fails release 1.0's layout (376 cells with copies under 10 um).
- The loss flag's path through bank 3's clamps to the snoop unit, and bank
  3's `walk_ready` into the walker, no longer cross the die twice (flat
  slack +0.377 to +2.415 ns, and +0.616 to +4.697 and +3.865 ns): each
  bank's clamps take their enables from a guard beside them, reviewed before
  the RTL (design review rows R25 to R28) and tested with one loss-flag copy
  set alone (`make loss-copies`, with a self-test).
- Timing views of both levels follow one derate convention, written by one
  script and held against the layouts port by port at slow, typical and fast
  (`make bank-view-compare`, `make top-view-compare`, `runs/timing_views.rst`).
- Flat timing across the hierarchy in every mode at slow and fast, on
  sign-off's own parasitics of both levels.
- IR drop at the peak workload's window, every rail within its share.
- The netlist runs (scan shift through 20 chains, power cycles, unknown
  values after reset), the review runs (`make review-sims`: upset reload,
  torn capture with SDF, queue depths 4, 8 and 12) and the lane-fault proofs,
  each with a self-test that fails on a bad copy. `make ci` passes from a
  clean clone with an empty home folder, in 7 minutes at e6b8ff1 and in 11
  at 2601d59.
- RTL, testbench and reference model, two Murphi models (`make model`), and
  every row of the review table (`doc/design_review.rst`).

Open (each sign-off row is in `signoff/pending`):

- Bank mutants, a `tool:` row. Sign-off's help says its proof cuts out
  latches and instances, clock gates aside, but the run cuts the lanes'
  clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the SRAM. A
  fault in one lane that the vote hides at every bank port then survives:
  6 of 9 general and 8 of 13 control mutants are caught in b15, against 85%
  and 70%. `make lane-fault-proofs` stands in: it proves the eight remaining
  survivors equal to the bank at its ports and SRAM pins
  (`runs/bank_mutants.rst`). The bank's own bench, which caught the ninth,
  counts in sign-off as an extra bench, which a release run does not allow.
- The top's check of levels, until the bank's run says PASS.

Known weaknesses, found by reading the layouts and reports:

- The voters and the rest of each lane's logic are not held apart, so one
  particle can disturb two lanes' logic. A transient that reaches two lanes'
  registers at one edge defeats the vote (specification, "Separation of the
  copies").
- The guards' registers are single top flops. An upset of a loss-flag copy
  costs a whole power cycle of the domain, and there are four of them where
  there was one (design review R27).
- The top's setup margin in sign-off is +0.286 ns, on the bound from
  `tag_pwr_good` to the farthest loss-flag copy, and flat hold at fast is
  +0.047 ns into an SRAM's write data, both thinner than in release 1.0
  (+0.571 and +0.060 ns).
- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power.

## RTL changes

The RTL was frozen at 76b60e4. It changed once since, at b5e62b8, to give each
bank its guard, with the reason from the run record "Bank: lane separation"
in the commit message. Any further change needs such a reason from a report,
a review finding or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `l2t_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking testbench `l2t_tb` and the reference model |
| `tests/` | cases the project writes (`tests/cases/`), netlist benches (`tests/netlist/`), the upset bench (`tests/upset/`), the bank's own bench (`tests/bank/`), the lane-fault proofs (`tests/formal/`) |
| `model/` | Murphi models of the coherence messages and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, for the bank and the top |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the review runs, lane-fault proofs, bank bench and loss-copy runs with their self-tests; the bank flow with its floorplan and lane spacing checks and equivalence proof; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs sign-off and the project's own checks |
| `make model` | runs the two Murphi models (outside CI) |
| `make review-sims`, `make lane-faults` | the review runs and the lane-fault proofs with the bank's bench; each has a `-selftest` target that must fail on a bad input |
| `make bank-check-lane-spacing`, `-final` | the spacing of the three copies of every sequential cell of a lane, in the placed and the routed bank |
| `make antenna-strict` | the stricter antenna deck on the top's final GDS (about 11 minutes; `-selftest` on a bad case) |
| `make pictures` | the layout pictures of this page and of `runs/`, from the final DEF |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views and their manifest in `build/handoff/`, after `make signoff` |
| `make bank-view-compare`, `make top-view-compare` | each level's Liberty views against its layout, port by port, at slow, typical and fast |
| `make loss-copies` | one loss-flag copy set alone at each offset after a snoop hit (with `-selftest`) |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
