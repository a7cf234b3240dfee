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

![Routed top level after the ECO, 6000 x 1200 um, the one layout of both grades: the four banks with their SRAMs, the top's cells coloured by unit, spare cells among them, in the west end and the north and south strips, with decap cells and plain fill apart, the floorplan fences dashed, and the VDD, VDD_TAG and VSS rails (TopMetal2, with TopMetal1 paler)](doc/l2t_top.png)

## Release 1.6

Release 1.6 is commit 7fd3c81: the macro of release 1.5, for both speed
grades, with a corrected power intent. The function, the RTL, the
constraints and the layouts are unchanged.

- The UPF names, for each bank's clamps, the net that enables them: the
  clamp's `port_enable` or `control_enable`, which `test_mode` opens, and
  `test_mode` itself for the scan outputs, which had been declared on the
  guard's `tag_iso`. Its power states allow VDD_TAG off only with
  `test_mode` low (`runs/power_intent.rst`).
- `make upf-check`, in CI, proves the UPF against the top's RTL and the
  ECO's patched RTL, and fails ten changed copies of it.
- The interface, specification and integration notes state eleven
  behaviours that they had left open or described wrongly, among them the
  snoop answer of a miss that repairs a copy, the reset values of the
  registers, the once-mode injection across a domain power cycle and the
  snoop port's free cycles.

The release run r17 ran `make signoff SIGNOFF_FLAGS=--record THREADS=4`
once, from one clean clone at 7fd3c81: the layouts, every configuration at
its period, the project's checks at both periods, and the power checks, all
six steps passing. Its final DEFs of the bank, the base top and the ECO'd
top equal those that a clean clone of release 1.5 (4f195b1) built on the
same machine byte for byte, and the figures that sign-off recorded equal
release 1.5's (`runs/signoff.csv` unchanged). `make handoff HANDOFF_RUN=r17`
then wrote one folder of views, and `signoff run --release` ran on every
configuration (`runs/power_intent.rst`). On a new build machine, r18 ran the
same whole run from a clean clone at a592ff7 (documents only after 7fd3c81):
all six steps passed, `runs/signoff.csv` came out unchanged, the flat
timing, droop and current-density results read from r18 were the same, and
the mutants row was tried again with the same result.

| configuration | period | whole run | release run |
|---|---|---|---|
| `l2t_bank` | 8.333 ns | b33: SIGNOFF OPEN, 28 passed, open: mutants | b35: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_bank_133` (same bank) | 7.5 ns | b34: SIGNOFF OPEN, 28 passed, open: mutants | b36: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` (base top) | 8.333 ns | t31: SIGNOFF OPEN, 29 passed, open: levels | t32: SIGNOFF FAIL, 30 passed, failed: levels |
| `l2t_top_eco` (ECO'd top) | 8.333 ns | e14: SIGNOFF OPEN, 30 passed, open: levels | e16: SIGNOFF FAIL, 31 passed, failed: levels |
| `l2t_top_133` (same ECO'd top) | 7.5 ns | e15: SIGNOFF OPEN, 30 passed, open: levels | e17: SIGNOFF FAIL, 31 passed, failed: levels |

Nothing is signed off, since no run ends SIGNOFF PASS. Every other check of
sign-off passes at both periods, and so do the project's own checks of `make
signoff` (14 steps at each period and 8 power checks). What stays open is
listed under Status below.

Release 1.5 (commit 4f195b1, release run r16, `runs/power_integrity.rst`)
is the same macro with the earlier UPF and documents. Release 1.4 (commit
f990dc7, release run r15, `runs/one_macro.rst`) is the same macro without
decap cells; a clean clone of f990dc7 rebuilt r15's final DEFs of the bank,
the base top and the ECO'd top byte for byte while release 1.5 was built. Release 1.3 (d0673fc, r14) had one layout for each
grade and was rebuilt the same way during release 1.4. Release 1.2
(2ba5517, r12), 1.1 (e6b8ff1, r10) and 1.0 (2d26d40, r9) are each rebuilt by
their commit, as checked during releases 1.3 and 1.2.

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

The UPF is checked by `make upf-check` alone, in CI: it runs the file in
tclsh with each command that the file uses recorded, and proves each of
the 52 isolated bank outputs against the RTL of the top and the ECO's
patched RTL (`scripts/check_upf.py`): the output enters the clamp that its
strategy names, the named net at its sense gives the clamp value and at the
other level passes the bank output, and in the legal state with VDD_TAG off
(`test_mode` low) and the guard's enables high it is at its sense. Its
self-test fails ten changed copies of the file. No simulation, layout step
or sign-off reads the UPF, and no tool that implements the UPF standard has
read it, so its syntax is held only to the commands that the recorder knows.

To rebuild them: `make signoff`, then `make handoff HANDOFF_RUN=name`. The
integration notes (`doc/integration.rst`) give the pins, taps, currents,
the drop left to the chip, the least voltage at the taps with the block's
decoupling, the in-rush charge of VDD_TAG, the clock insertion and the power
sequence.

## Targets and results

Every figure below is from the release run r16 at commit 4f195b1
(`runs/power_integrity.rst`), the droop estimate from `make edge-droop` at
d9c4792 on r16's layouts and runs, and the power intent's from `make
upf-check` at 7fd3c81. The release run r17 at 7fd3c81 gave the same layouts,
sign-off figures, project checks and power checks. b29 and b30 are the bank's sign-offs at
8.333 and 7.5 ns, e10 and e11 the ECO'd top's, which is handed off. See
`runs/README.rst` for every run and `runs/signoff.csv` for the recorded
figures. The last four rows are the project's own checks and estimates,
not targets of sign-off.

| target | limit | 120 MHz | 133 MHz |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +1.149 ns (b29), top +1.098 ns (e10), flat +0.917 ns | bank +0.316 ns (b30), top +0.265 ns (e11), flat +0.084 ns |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.099 ns, top +0.117 ns, flat +0.067 ns | the same |
| period in sign-off | 8.333 and 7.5 ns | `period_ns` 8.333, benches at 8.333 ns | `period_ns` 7.5, benches and sweeps at 7.5 ns |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast | the same |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | the same |
| scan chains | full scan, no chain across levels | 4 per bank (417 flops each, 18 of them spare in all), 4 in the top (451 each, 52 spare), shifted through all 20 on the routed netlists | the same layout |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 65.65%) | 100.00% (65.65%) |
| snoop latency | at most 8 cycles | 8 | 8 |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | the same |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass; worst class scan in +1.103 ns | the same; worst class scan in +0.270 ns, snoop in +0.408 ns |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | the same layout |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,322 and 7,200,000 um2 | the same |
| pins | the pin table | 426 pins, 0 off the table (floorplan and final) | the same layout |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 54.79% routed, without fill and decap cells | the same |
| copies of a lane's sequential cell | at least 10 um apart | 15.84 um at the closest | the same |
| copies of a voted guard register | at least 10 um apart | 27.84 um (ECO, spare flops) | the same |
| spare cells | about 1% of the cell area, or derived | bank 189 cells (0.93%), top 546 (3.22%) | the same |
| ECO | metal only | 0 cells added, removed, resized or moved, 102 nets routed again | the same ECO'd top |
| cells | about 71,000 | 72,225 synthesized (4 x 16,751, base top 5,221) | the same |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | the same |
| power at the peak workload's steady window | none stated | bank 39.29 mW, top with four banks 179.55 mW | bank 43.65 mW, top with four banks 199.49 mW |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.574%, VDD_TAG 0.305%, VSS 0.707% | VDD 0.637%, VDD_TAG 0.339%, VSS 0.785% |
| static IR drop, level share at peak power | 0.8% a level | top VSS 0.426% the largest | top VSS 0.474% the largest |
| DRC, LVS | clean | clean at both levels, base and ECO | the same layout |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in the stricter copy of the kit's deck on the ECO'd top's GDS (31 rules) | the same GDS |
| timing views against the layout | within 0.1 ns a port | `make bank-view-compare` and `make top-view-compare` pass at slow, typical and fast | the same at 7.5 ns |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists, base and ECO: 6,672 flops, 192 latches and 12 SRAMs forced unknown in each off period | the same at 7.5 ns |
| decoupling (own check, `make decap-report`) | every free site that the repair leaves | bank 45,159 decap cells, 1.474 nF at slow on VDD_TAG (95.8% of the free area); top 90,311, 3.022 nF on VDD (98.4%) | the same layout |
| edge droop (own estimate, `make edge-droop`) | none stated; the chip holds the taps at 1.08 V plus drop and droop | estimate 61.6 mV a bank, 67.7 mV in the top's worst region; taps at least 1.154 V (VDD_TAG) and 1.163 V (VDD) | the same droop; taps at least 1.155 V and 1.165 V |
| power intent (own check, `make upf-check`) | each strategy names its clamps' control; no legal state opens a clamp of an unpowered bank | 156 of 156 proofs on the RTL and on the ECO's patched RTL | the same RTL |
| current density (own check, `make em-check`) | kit's DC limits derated to 125 C | checked at the 133 MHz currents | worst 0.588 of the limit (a Metal1 rail of the top), taps at most 0.461, reset tree 0.567 |

Power and drop count the workload's steady window alone, in which every bank
and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`), at each grade's clock. Flat timing reads both
levels' sign-off parasitics with the kit's cell Liberty (revision 0.1.4),
where sign-off reads the platform's copy (0.1.3). The droop is an estimate
with stated assumptions (specification, "Edge droop"); it leaves out the
SRAMs' own draw, which taken whole at the clock edge would raise the bank's
figure to 147.8 mV.

## Status

Not signed off. At both periods the bank's run ends SIGNOFF OPEN on its
mutants alone, and the tops' runs (t29, e10 and e11) end SIGNOFF OPEN on
levels alone, which waits for the bank's PASS. This is the expected end
state while the mutant row stays open.

Closed:

- The power intent: every isolation strategy names the net that enables
  its clamps, the power states keep `test_mode` low while VDD_TAG is off,
  and `make upf-check` proves all 52 isolated bank outputs against the RTL
  and the ECO's patched RTL (156 of 156 proofs each), with a self-test, in
  CI.
- Power integrity: decap cells in every free site of both levels, kept
  through the post-route repair (the bank 45,389 before it and 45,159 after,
  the top 90,739 and 90,311), DRC-clean, with their capacitance measured
  with the kit's models, a decoupling report by rail and region, an edge
  droop estimate of each level at both grades, and a current-density check
  of both grids, the clock nets, the reset trees and the loss-flag set lines,
  each with a self-test, in `make signoff`. The design review rows P1 to P8
  are covered in `doc/design_review.rst`.
- One macro for both grades: the bank and the top are laid out once at
  7.5 ns, and the same layouts pass every check of sign-off but mutants (b29,
  b30: 28 passed) and levels (t29: 29, e10 and e11: 30 passed) at 8.333 and
  7.5 ns. Flat timing passes in every mode at slow and fast at both periods.
- The top's pins by design: every pin at its place in the pin table, held
  to it by `make top-check-pins` on the floorplan (in CI, with a self-test
  that fails a pin moved by one pitch) and by `make top-check-pins-final`
  on the final layout.
- The top's block reset through a planned tree 8 buffers deep (80 buffers,
  latest pin 2.76 ns after the mux at slow on the flow's extraction), where
  repair had made a chain 41 deep reaching 6.01 ns in release 1.3.
- The ECO made on the new base, with the frozen base layers, ports, pins,
  outline and clock tree unchanged and no cell added, removed, resized or
  moved, signed off at both periods (e10, e11). Each copy upset in each
  sequencer state changes no port and no clamp enable, on the patched RTL
  and on the ECO'd netlist at both periods (`make eco-tests`).
- The period reaches every check: each of the project's benches prints the
  period it ran at and make fails a run at the other grade's, and the
  torn-capture sweeps span one period at each grade.
- The handed-off views against the layout (`make bank-view-compare`, `make
  top-view-compare`) at both periods.
- Flat timing, IR drop at the peak workload's window within every share, the
  netlist runs, the review runs, the lane-fault proofs and the closed-clamp
  forces, at both periods, each check with a self-test that fails on a bad
  input. `make ci` passes from a clean clone with an empty home folder
  (13 minutes 41 seconds at d01bbeb, alone on the machine, with `make
  upf-check`).

Open (each sign-off row is in `signoff/pending`):

- Bank mutants at both periods, a `tool:` row. Sign-off's help says its
  proof cuts out latches and instances, clock gates aside, but the run cuts
  the lanes' clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the
  SRAM. A fault in one lane that the vote hides at every bank port then
  survives: 6 of 9 general and 8 of 13 control mutants are caught in b29
  and b30, and 6 of 9 and 7 of 13 in the release runs, against 85% and 70%.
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
- Bank utilization is 54.79% routed, near the top of its 53% +- 2 band.
- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3. The flow therefore
  repairs the top's extracted routes with 0.3 ns of setup margin, and keeps
  1.0 ns in hand on the guards' clamp-enable paths for the ECO's vote and
  0.3 ns on the paths into them for the ECO's copies.
- The top's clock insertion is 3.71 ns at slow at the port registers on the
  flow's extraction (3.23 ns in release 1.4; sign-off's clock latency 5.13
  ns, that of `scan_clk`), and 5% OCV on the tree's uncommon part still
  costs the cross-die loops. The rise comes from the tree builder, which
  made the top's tree 24 levels deep against 20 in release 1.4 (668 buffers
  against 660) from a placement that the new bank views had changed, at the
  clock tree stage, before any decap cell is placed. The balanced trunk that
  was tried in release 1.4 did not help (`runs/one_macro.rst`).
- The edge droop is an estimate, and the SRAMs' own draw is outside it: no
  view gives their current profile or capacitance, and taken whole at the
  edge it would exceed the 120 mV window (integration notes, "Supply at
  the taps").
- The electromigration check assumes an activation energy of 0.7 eV for the
  derating to 125 C.
- The cause of the flow's old note on Metal1 rule M1.b was not found; no
  decap-filled layout of this design breaks the rule.
- The ECO's own log routes 102 nets again where sign-off counts 107 as
  rerouted (98 and 110 in release 1.4); the difference was not traced.
- The layout tool's noise estimate lists reset-tree nets of both levels as
  nets that a switching neighbour could flip. Sign-off has no such check,
  and the nets are neither spaced nor shielded; a trial of double spacing on
  the top's did not clear the tool's warning, so it was not kept.
- The project's RTL benches that read `rtl/` as it stands run the unpatched
  guard; the patched guard is run by the vote upsets, the clamp forces, the
  netlist runs and the 133 MHz bank's sign-off bench.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power.
- The UPF has been read only by the project's own check. Its power states
  (`add_power_state` with an illegal state) and strategies follow UPF 2.1 as
  written here, and no tool that implements the standard has parsed them.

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
Murphi compiler `rumur` (for `make model` only), Python 3, ngspice (for `make
decap-cap`), tclsh with tcllib (for `make upf-check`), Yosys, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`. The kit
is IHP SG13G2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the review runs, lane-fault proofs, bank bench, loss-copy runs, the ECO's upset runs on the patched RTL, the closed-clamp forces and the power intent against the RTL, with their self-tests; the bank flow with its floorplan and lane spacing checks and equivalence proof; early sign-off of both levels; the top's pins against the pin table, with its self-test |
| `make signoff` | rebuilds both levels from a clean checkout to GDS at 7.5 ns, makes the ECO on the routed top, runs sign-off on all five configurations at their periods, the project's own checks at both periods and the power checks |
| `make power` | the power checks on the final layouts and sign-off runs: `decap-cap` (the decap cells' capacitance from the kit's models, with ngspice), `decap-report`, `edge-droop` and `em-check`, each with a `-selftest` |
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
| `make upf-check` | the UPF against the top's RTL and the ECO's patched RTL (with `-selftest`) |
| `make loss-copies` | one loss-flag copy set alone at each offset after a snoop hit (with `-selftest`) |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
