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

## Release 1.0

Release 1.0 is commit 2d26d40. Its release run r9 rebuilt both levels from a
clean clone with `make signoff`, wrote the hand-off views with `make handoff`,
and ran `signoff run --release` at each level (`runs/release_1_0.rst`).

| level | whole run | release run |
|---|---|---|
| `l2t_bank` | b12: SIGNOFF OPEN, 28 passed, open: mutants | b13: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` | t13: SIGNOFF OPEN, 29 passed, open: levels | t14: SIGNOFF FAIL, 30 passed, failed: levels (the bank's run is not PASS) |

Nothing is signed off, since no run ends SIGNOFF PASS. Every other check of
sign-off passes at both levels, DRC, LVS, timing in every mode and corner, IR
drop and the outline goals among them, and so do the project's own checks in
`make signoff`. What stays open is listed under Status below: the bank's
mutant row, which rests on a fault of the sign-off command and has the
lane-fault proofs standing in, the top's levels check that follows from it,
and the spacing of the lanes' register copies.

The hand-off views go to `build/handoff/`, with `MANIFEST.txt` giving each
file's level, kind, corner or mode, checksum, commit and run:

| file | contents |
|---|---|
| `l2t_top.gds` | full stream, banks, SRAMs and cells merged, as DRC and LVS read it |
| `l2t_top.lef` | abstract, supply pins at the TopMetal2 taps, every layer obstructed |
| `l2t_top_{slow,typ,fast}.lib` | Liberty timing models, functional mode (`runs/top_views.rst`) |
| `l2t_top.v`, `l2t_top_*.spef` | netlist and sign-off's SPEF of the top's wires at each corner |
| `l2t_top.{func,func_iso,scan_shift}.sdc` | SDC by mode, written on the final layout, standing alone |
| `l2t_bank.lef`, `l2t_bank_*.lib`, `l2t_bank.v`, `l2t_bank_*.spef` | the partition's abstract, timing models, netlist and SPEF |
| `l2t.upf` | power intent |

To rebuild them: `make signoff`, then `make handoff HANDOFF_RUN=name`. The
integration notes (`doc/integration.rst`) give the pins, taps, currents, the
drop left to the chip, the clock insertion and the power sequence.

## Targets and results

Every figure below is from the release run r9 at commit 2d26d40, in which
b12 is the bank's sign-off and t13 the top's, followed by the netlist runs,
the review runs, the lane-fault proofs, flat timing and the figures that
sign-off does not measure (`runs/release_1_0.rst`). The whole run r8 at
4ca26aa (b9, t11, `runs/whole_run.rst`) gave the same figures on the same
layouts. See `runs/README.rst` for every run and `runs/signoff.csv` for the
recorded figures.

| target | limit | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.404 ns, top +0.571 ns, flat +0.377 ns | b12, t13, r9 flat |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.096 ns, top +0.123 ns, flat +0.060 ns | b12, t13, r9 flat |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast, 69 slack items | t13 |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | t13 |
| scan chains | full scan, no chain across levels | 4 per bank (412 or 413 flops each), 4 in the top, shifted through all 20 on the routed netlists | r9 netlist runs |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 66.1%) | b12 bench |
| snoop latency | at most 8 cycles | 8 | b12 bench |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | b12 bench |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass | t13 |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | r9 figures |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,300 and 7,200,000 um2 | b12, t13 goals |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 53.2% placed, 54.1% routed | placement check, r9 figures |
| cells | about 71,000 | 71,585 synthesized (4 x 16,594 in the banks, 5,209 in the top) | b12, t13 |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | b12, t13 |
| power at the peak workload's steady window | none stated | bank 37.66 mW, top with four banks 171.26 mW | b12, t13 |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.583%, VDD_TAG 0.291%, VSS 0.766% | r9 figures |
| static IR drop, level share at peak power | 0.8% a level | bank VDD 0.037%, VSS 0.032%; top VDD 0.467%, VDD_TAG 0.196%, VSS 0.580% | b12, t13 |
| DRC, LVS | clean | clean at both levels | b12, t13 |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in a stricter copy of the kit's deck on the top's GDS | r8 GDS, same netlist as r9, `make antenna-strict` |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists: 6,600 flops, 192 latches and 12 SRAMs forced unknown in each off period | r9 netlist runs |

Power and drop count the workload's 3,000-cycle steady window alone, in which
every bank and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`). Flat timing reads both levels' sign-off parasitics
with the kit's cell Liberty (revision 0.1.4), where sign-off reads the
platform's copy (0.1.3), so flat setup lies 0.19 ns below the top's own
figure. The worst paths of each level and mode are in `runs/worst_paths.rst`.

## Status

Not signed off. The bank's run b12 ends SIGNOFF OPEN on its mutants alone, and
the top's run t13 ends SIGNOFF OPEN on levels alone, which waits for the
bank's PASS. This is the expected end state while the mutant row stays open.

Closed:

- The bank passes every check of sign-off but mutants (b12: 28 passed), the
  outline goal and the locked limits among them.
- The top passes every check but levels (t13: 29 passed), DRC, LVS and the
  outline goal among them.
- The bank's timing views: each corner's view is extracted with the
  technology's via resistance and sign-off's corner capacitance scale. Before,
  its arcs were up to 0.275 ns optimistic at slow (`runs/worst_paths.rst`).
- Flat timing across the hierarchy in every mode at slow and fast, on
  sign-off's own parasitics of both levels.
- IR drop at the peak workload's window, every rail within its share.
- Antennas on nets across the bank edge, with the strict deck on the top's
  final GDS (`runs/top_antenna.rst`).
- The netlist runs (scan shift through 20 chains, power cycles, unknown
  values after reset), the review runs (`make review-sims`: upset reload,
  torn capture with SDF, queue depths 4, 8 and 12) and the lane-fault proofs,
  each with a self-test that fails on a bad copy. `make ci` passes from a
  clean clone with an empty home folder, in 9 minutes at 4ca26aa and at
  b13086f, and in 8 at 4d03738.
- RTL, testbench and reference model, two Murphi models (`make model`), and
  every row of the review table (`doc/design_review.rst`).

Open (each sign-off row is in `signoff/pending`, and the lane spacing is a
check of the project's own):

- Bank mutants, a `tool:` row. Sign-off's help says its proof cuts out
  latches and instances, clock gates aside, but the run cuts the lanes'
  clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the SRAM. A
  fault in one lane that the vote hides at every bank port then survives:
  6 of 9 general and 8 of 13 control mutants are caught, against 85% and
  70%. `make lane-fault-proofs` stands in: it proves the eight remaining
  survivors equal to the bank at its ports and SRAM pins
  (`runs/bank_mutants.rst`). The bank's own bench, which caught the ninth,
  counts in sign-off as an extra bench, which a release run does not allow.
- The top's check of levels, until the bank's run says PASS.
- The three copies of a lane register are not held apart. Placement pulls
  them together, since they feed the same voters, and in b9 367 of the 550
  registers have two copies within 10 um (179 abutting), so one particle
  that upsets adjacent cells could defeat the vote. `make
  bank-check-lane-spacing` measures it and fails, and is in neither CI nor
  the sign-off run, so no sign-off row holds it. Lane columns for the
  registers held every copy 15 um apart and routed, but left the top's two
  cross-die paths without margin (flat -0.090 ns), so they are not in the
  flow yet (`runs/bank_lane_separation.rst`).

Known weaknesses, found by reading the layouts and reports:

- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3. On the top's worst
  path the newer library costs 0.23 ns, and both pass.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power.

## RTL freeze

The RTL is frozen at commit 76b60e4, the last change to `rtl/`. From here an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit message.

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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the review runs, lane-fault proofs and bank bench with their self-tests; the bank flow through placement with its floorplan check and equivalence proof; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs sign-off and the project's own checks |
| `make model` | runs the two Murphi models (outside CI) |
| `make review-sims`, `make lane-faults` | the review runs and the lane-fault proofs with the bank's bench; each has a `-selftest` target that must fail on a bad input |
| `make bank-check-lane-spacing` | the spacing of the three copies of every lane register in the placed bank (fails on the present layout) |
| `make antenna-strict` | the stricter antenna deck on the top's final GDS (about 11 minutes; `-selftest` on a bad case) |
| `make pictures` | the layout pictures of this page and of `runs/`, from the final DEF |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views and their manifest in `build/handoff/`, after `make signoff` |
| `make top-view-compare` | the top's Liberty views against the layout, port by port |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
