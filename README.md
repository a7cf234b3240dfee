# vikingite-l2t

vikingite-l2t is the triple-modular-redundant L2 tag and coherence-state
pipeline of a radiation-hardened quad-core space processor, in IHP SG13G2 at
120 MHz, with a 133 MHz speed grade of the same block. The 256 KB, 2-way L2
is split into four address-interleaved banks. Each bank is one hardened
partition, `l2t_bank`, placed four times, which keeps three voted copies of
its tag and MESI array in three 512x32 two-port SRAMs and runs every lookup
in three identical lanes. The top, `l2t_top`, holds the 4x4 crossbar from
the core ports, the snoop port with its configuration packets, the
data-array command ports, the scrub and invalidation walker, the power
sequencer and the isolation clamps. The banks sit on the board-switched rail
VDD_TAG and the top on VDD.

![Routed 120 MHz top level after the ECO, 6000 x 1200 um: the four banks with their SRAMs, the top's cells coloured by unit, spare cells among them, in the west end and the north and south strips, the floorplan fences dashed, and the VDD, VDD_TAG and VSS rails (TopMetal2, with TopMetal1 paler)](doc/l2t_top.png)

## Release 1.3

Release 1.3 is commit d0673fc, in two speed grades of one outline, port
list, pin groups, supplies and taps:

- 120 MHz (clk 8.333 ns), the product of release 1.2, whose top takes the
  metal-only ECO of `eco/` that votes each bank guard's clamp enables;
- 133 MHz (clk 7.5 ns, `make GRADE=133`), whose top is synthesized from the
  RTL with that patch applied, so its voted copies come from synthesis and
  are placed 23 um apart in the guard's row.

The RTL of release 1.1 is unchanged. The grade is closed by physical means
alone (`runs/speed_grade_133.rst`, specification "Speed grades"): each
lane's reset reaches its registers through a planned tree five buffers deep
instead of repair chains up to 57 deep, each SRAM's read clock arrives
ahead of its capture registers, the bank's west budgets follow the top's
layout, and the top's flow times its ports on its own wires, balances the
bank clocks on extracted routes and repairs setup there. Every change but
the voted copies is in both grades, so the 120 MHz design was closed again
with it and its ECO made again on the new base.

The release run r14 ran `make signoff SIGNOFF_FLAGS=--record` for each
grade, side by side, from one clean clone at d0673fc, wrote each grade's
hand-off views with `make handoff`, and ran `signoff run --release` on
every configuration (`runs/release_1_3.rst`). A first attempt, r13 at
1edaa1c, was stopped when the grade's bank sign-off ran before the patched
RTL that its bench reads had been made.

| configuration | grade | whole run | release run |
|---|---|---|---|
| `l2t_bank` | 120 MHz | b21: SIGNOFF OPEN, 28 passed, open: mutants | b23: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top` (base) | 120 MHz | t23: SIGNOFF OPEN, 29 passed, open: levels | t25: SIGNOFF FAIL, 30 passed, failed: levels |
| `l2t_top_eco` | 120 MHz | e4: SIGNOFF OPEN, 30 passed, open: levels | e5: SIGNOFF FAIL, 31 passed, failed: levels |
| `l2t_bank_133` | 133 MHz | b22: SIGNOFF OPEN, 28 passed, open: mutants | b24: SIGNOFF FAIL, 29 passed, failed: mutants (6 of 9 and 7 of 13 caught) |
| `l2t_top_133` | 133 MHz | t24: SIGNOFF OPEN, 29 passed, open: levels | t26: SIGNOFF FAIL, 30 passed, failed: levels |

Nothing is signed off, since no run ends SIGNOFF PASS. In both grades every
other check of sign-off passes, DRC, LVS, timing in every mode and corner,
IR drop and the outline goals among them, and for the ECO the frozen base
layers and its goals of no cell added, removed or moved. The project's own
checks of `make signoff` pass in both grades (16 steps at 120 MHz, 13 at
133 MHz). What stays open is listed under Status below.

Release 1.2 (commit 2ba5517, release run r12, `runs/release_1_2.rst`),
release 1.1 (commit e6b8ff1, r10, `runs/release_1_1.rst`) and release 1.0
(commit 2d26d40, r9, `runs/release_1_0.rst`) ended on the same rows. A clean
clone at 2ba5517 still rebuilds the bank's, the base top's and the ECO'd
top's final DEF byte for byte with `make bank-views top-eco-gds`, as checked
while release 1.3 was built; 1.1 and 1.0 were checked so during release 1.2.

Each grade's hand-off views go to its own folder, `build/handoff/` (120 MHz,
the ECO'd top) and `build/grade_133/handoff/` (133 MHz), with `MANIFEST.txt`
giving the grade and clock period, each file's level, kind, corner or mode,
checksum, the commit and the run:

| file | contents |
|---|---|
| `l2t_top.gds` | full stream, banks, SRAMs and cells merged, as DRC and LVS read it |
| `l2t_top.lef` | abstract, supply pins at the TopMetal2 taps, every layer obstructed |
| `l2t_top_{slow,typ,fast}.lib` | Liberty timing models, functional mode (`runs/timing_views.rst`) |
| `l2t_top.v`, `l2t_top_*.spef` | netlist and sign-off's SPEF of the top's wires at each corner |
| `l2t_top.{func,func_iso,scan_shift}.sdc` | SDC by mode, written on the final layout, standing alone |
| `l2t_bank.lef`, `l2t_bank_*.lib`, `l2t_bank.v`, `l2t_bank_*.spef` | the partition's abstract, timing models, netlist and SPEF |
| `l2t.upf` | power intent |

To rebuild them: `make signoff`, then `make handoff HANDOFF_RUN=name`, each
with `GRADE=133` for the grade. The integration notes
(`doc/integration.rst`) give the pins, taps, currents, the drop left to the
chip, the clock insertion and the power sequence.

## Targets and results

Every figure below is from the release run r14 at commit d0673fc
(`runs/release_1_3.rst`, `runs/speed_grade_133.rst`). At 120 MHz b21 is the
bank's sign-off, t23 the base top's and e4 the ECO'd top's; at 133 MHz b22
is the bank's and t24 the top's. The top's figures are those of the top
that is handed off. See `runs/README.rst` for every run and
`runs/signoff.csv` for the recorded figures.

| target | limit | 120 MHz | 133 MHz |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.977 ns (b21), top +0.124 ns (e4), flat +0.069 ns | bank +0.310 ns (b22), top +0.241 ns (t24), flat +0.107 ns |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.086 ns, top +0.109 ns, flat +0.030 ns | bank +0.101 ns, top +0.126 ns, flat +0.039 ns |
| period in sign-off | 8.333 and 7.5 ns | `period_ns` 8.333 | `period_ns` 7.5, benches and sweeps run at 7.5 ns |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast | the same |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | the same |
| scan chains | full scan, no chain across levels | 4 per bank (417 flops each, 18 of them spare in all), 4 in the top (451 each, 52 spare), shifted through all 20 on the routed netlists | 4 per bank (417 each), 4 in the top (455 each, 52 spare, the 16 further copies among them), shifted through all 20 |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 65.65%) | 100.00% (65.65%) |
| snoop latency | at most 8 cycles | 8 | 8 |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | the same |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass | the same; worst class scan in +0.241 ns, core in +0.488 ns |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | the same |
| outline goals | bank <= 1,372,000 um2, top <= 7,200,000 um2 | 1,344,322 and 7,200,000 um2 | the same |
| bank utilization, cells and SRAMs over the core area | 53% within 2 points | 54.57% routed | 54.72% routed |
| copies of a lane's sequential cell | at least 10 um apart | 15.84 um at the closest | 15.84 um |
| copies of a voted guard register | at least 10 um apart | 27.84 um (ECO, spare flops) | 23.04 um (synthesized, placed) |
| spare cells | about 1% of the cell area, or derived | bank 189 cells (0.94%), top 546 (3.14%) | bank 189 (0.93%), top 546 (3.15%) |
| ECO | metal only | 0 cells added, removed, resized or moved, 90 nets routed again (e4) | none, the vote is synthesized |
| cells | about 71,000 | 71,496 synthesized (4 x 16,572, base top 5,208) | 72,376 (4 x 16,751, top 5,372) |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | the same |
| power at the peak workload's steady window | none stated | bank 39.06 mW, top with four banks 178.66 mW | bank 43.58 mW, top with four banks 199.18 mW |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.636%, VDD_TAG 0.295%, VSS 0.817% | VDD 0.678%, VDD_TAG 0.325%, VSS 0.935% |
| static IR drop, level share at peak power | 0.8% a level | top VSS 0.615% the largest | top VSS 0.711% the largest |
| DRC, LVS | clean | clean at both levels, base and ECO | clean at both levels |
| antennas across the bank edge | kit's antenna ratios (200, up to 220 may stand) | no marker in the stricter copy of the kit's deck on the ECO'd top's GDS (31 rules) | no marker in the stricter copy of the kit's deck on the top's GDS (31 rules) |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists, base and ECO: 6,672 flops, 192 latches and 12 SRAMs forced unknown in each off period | passes on the routed netlist, the same counts |

Power and drop count the workload's steady window alone, in which every bank
and the snoop port are busy each cycle with a repair per lookup
(`runs/peak_power.rst`), at each grade's clock. Flat timing reads both
levels' sign-off parasitics with the kit's cell Liberty (revision 0.1.4),
where sign-off reads the platform's copy (0.1.3). The 120 MHz top's worst
setup item is the configuration register that drives `inj_bit[2]` of bank
3, whose 5 mm wire was repaired with small buffers (+0.124 ns); the grade's
layout has +0.407 ns there. The 4.0 ns bound on `tag_pwr_good` to bank 3's
loss-flag copy has +0.684 ns in the grade (specification, "Bound on
tag_pwr_good").

## Status

Not signed off. In each grade the bank's run ends SIGNOFF OPEN on its
mutants alone, and the tops' runs (t23 and e4 at 120 MHz, t24 at 133 MHz)
end SIGNOFF OPEN on levels alone, which waits for the bank's PASS. This is
the expected end state while the mutant row stays open.

Closed:

- The 133 MHz grade at 7.5 ns: the bank passes every check of sign-off but
  mutants (b22: 28 passed), the top every check but levels (t24: 29
  passed), and flat timing passes in every mode at slow and fast. Its path
  table, predicted from r12's layouts and measured in r14, is in
  `runs/speed_grade_133.rst`; the design review rows G1 to G4 are covered
  there.
- The 120 MHz design closed again with the grade's flow changes: b21 (28
  passed), t23 (29 passed), e4 (30 passed) with the ECO made again on the
  new base, frozen base layers and no cell added, removed or moved.
- Lane reset trees five buffers deep, with insertion 0.97 to 1.37 ns and
  skew at most 0.29 ns in both grades, in place of repair chains of up to
  57 buffers and 6.1 ns of skew (the bank's `final_reset_trees.rpt`), and
  the lanes' reset release at +4.665 ns (133 MHz) and +5.555 ns (120 MHz) in
  `make path-classes`.
- Spare cells in both levels of both grades, clocked and on the chains. At
  120 MHz the ECO votes each guard's clamp enables in three copies at least
  27.84 um apart; at 133 MHz synthesis keeps the three copies and the flow
  places them 23.04 um apart (`make check-copy-spacing`). Each copy upset
  in each sequencer state changes no port and no clamp enable, on the
  patched RTL and on each grade's netlist (`make eco-tests`, with
  self-tests that fail on the unpatched guard and the base netlist).
- The period reaches every check: each of the project's benches refuses a
  run with no period and prints the one it ran at, make checks it, and the
  torn-capture sweeps span one period at each grade.
- A bank output that passes a closed clamp is caught by `make
  clamp-forces`, which the sign-off's bench, kept at the ports, cannot do.
- The copies of every lane's sequential cell lie at least 15.84 um apart,
  against the 10 um of the specification.
- Flat timing across the hierarchy in every mode at slow and fast, IR drop
  at the peak workload's window within every share, the netlist runs, the
  review runs and the lane-fault proofs, in both grades, each check with a
  self-test that fails on a bad input. `make ci` passes from a clean clone
  with an empty home folder, in 10 minutes 8 seconds at a675baa, whose build
  is that of d0673fc, and in 12 minutes 32 seconds at d0673fc on a machine
  busy with r14.

Open (each sign-off row is in `signoff/pending`):

- Bank mutants in both grades, a `tool:` row. Sign-off's help says its
  proof cuts out latches and instances, clock gates aside, but the run cuts
  the lanes' clock-gate cell `sg13g2_slgcp_1` out as an empty box, like the
  SRAM. A fault in one lane that the vote hides at every bank port then
  survives: 6 of 9 general and 8 of 13 control mutants are caught in b21
  and b22, against 85% and 70%. It was tried again in this release with the
  same result. `make lane-fault-proofs` stands in: it proves the eight
  remaining survivors equal to the bank at its ports and SRAM pins
  (`runs/bank_mutants.rst`).
- The levels check of every top, until the bank's run says PASS.

- The two grades' pins: both tops have the same 426 pins on the same
  edges, layers and groups, but the pin placer places each pin within its
  group from the grade's own placement, so 177 stand elsewhere at 133 MHz
  (core pins swapped within their windows, the command-port groups shifted
  along the south edge, the snoop group 6.3 um further south). A
  chip takes the pins from the abstract of the grade it builds with
  (`doc/integration.rst`, "Pins at 133 MHz"). One pin table for both grades
  needs the pins placed from a table and both grades closed again.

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
- Bank utilization is 54.6 to 54.7% routed, near the top of its 53% +- 2
  band.
- The layout flow and flat timing read the kit's cell Liberty, revision
  0.1.4, while sign-off reads the platform's copy, 0.1.3. The flow therefore
  repairs the top's extracted routes with 0.3 ns of setup margin.
- The top's clock insertion is 5.0 ns (120 MHz) and 5.6 ns (133 MHz) at
  slow, and 5% OCV on the tree's uncommon part costs the cross-die paths up
  to 0.4 ns. The top's own reset still reaches its registers through repair
  chains (+0.428 ns of recovery slack in t24).
- The 120 MHz top's worst path, the configuration register into bank 3's
  `inj_bit[2]`, crosses 5 mm through size-1 and size-2 repair buffers
  (+0.124 ns in e4).
- The project's RTL benches that read `rtl/` as it stands run the unpatched
  guard at the grade's period; the patched guard is run by the vote upsets,
  the clamp forces, the netlist runs and sign-off's bench of the grade.
- Power is at the typical corner without glitches, and the top counts every
  bank at bank 0's power. View comparisons were not run on the handed-off
  tops' views.

## RTL changes

The RTL was frozen at 76b60e4. It changed once since, at b5e62b8, to give each
bank its guard, with the reason from the run record "Bank: lane separation"
in the commit message. Releases 1.2 and 1.3 leave `rtl/` as it is: the vote
of the clamp enables is the patch `eco/l2t_bank_guard.patch`, which make
applies to a copy of the RTL for the ECO's synthesis, sign-off and tests,
and which the 133 MHz grade synthesizes. Any further change needs a reason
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
| `eco/` | the metal-only ECO of the 120 MHz top: its RTL patch (which the 133 MHz grade synthesizes), its script and its make fragment |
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
| `make GRADE=133 ...` | any target for the 133 MHz grade, in `build/grade_133`; `make GRADE=133 signoff` rebuilds and signs off the grade's bank and top and runs the project's checks on them |
| `make path-classes` | the worst setup path of each path class of the bank and of the handed-off top, with its clock terms, on sign-off's extraction |
| `make top-eco`, `make top-eco-signoff` | the ECO on the base's final top, and its own sign-off (`signoff/l2t_top_eco.toml`) |
| `make eco-tests`, `make clamp-forces`, `make guard-upsets` | the ECO's upset runs, the closed-clamp forces and the guard upset analysis (about 18 minutes, `-eco` for the patched guard); each has a `-selftest` |
| `make check-copy-spacing`, `make spare-report` | the spacing of the voted copies of the handed-off top, and the spare cells apart from the function's |
| `make model` | runs the two Murphi models (outside CI) |
| `make review-sims`, `make lane-faults` | the review runs and the lane-fault proofs with the bank's bench; each has a `-selftest` target that must fail on a bad input |
| `make bank-check-lane-spacing`, `-final` | the spacing of the three copies of every sequential cell of a lane, in the placed and the routed bank |
| `make antenna-strict` | the stricter antenna deck on the handed-off top's final GDS (about 11 minutes; `-selftest` on a bad case) |
| `make pictures` | the layout pictures of this page and of `runs/`, from the final DEF |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views of the handed-off top and of the bank and their manifest in the grade's `handoff/` folder, after `make signoff` |
| `make bank-view-compare`, `make top-view-compare` | each level's Liberty views against its layout, port by port, at slow, typical and fast |
| `make loss-copies` | one loss-flag copy set alone at each offset after a snoop hit (with `-selftest`) |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
