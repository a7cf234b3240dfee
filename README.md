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

![Routed top level](doc/l2t_top.png)

## Targets and results

Figures are from the whole sign-off runs named in the last column. Runs b3
and t3 are the bank and the top from one clean clone at commit f0b2d74 (RTL
of 1c2ef1a) with `make signoff`; t2 is the top's previous whole run, on an
older bank build; flat timing is `make flat-timing` on the working build's final layouts before b3 (the top of t2);
bench figures are from the bench check of t3. See
`runs/README.rst` for every run.

| target | limit | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.404 ns, top +0.806 ns, flat +0.715 ns | b3, t3, flat |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.096 ns, top +0.048 ns, flat +0.028 ns (scan_shift) | b3, t3, flat |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast | t2 |
| scan shift clock | 25 MHz | scan_shift setup +3.37 ns at slow | t2 |
| scan chains | full scan, no chain across levels | 4 per bank (438 flops each), 4 in the top (429), shifted through all 20 on the netlists | netlist-scan |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 66.1%) | bench |
| snoop latency | at most 8 cycles | 8 | bench |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | bench |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc and slack pass | t2 |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | figures |
| bank utilization | 53% | 54.1% | b3 |
| cells | about 71,000 | 71,345 (bank 15,632 logic, top 5,049 logic) | t2 |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | b3, t2 |
| static IR drop at 1.25x peak power | 2% a rail, 0.8% a level | bank 0.034%; top VDD 1.136% (fails the level's 0.8%), VDD_TAG and VSS pass; summed VDD_TAG well under 2% | b3, t3 |
| DRC, LVS | clean | clean at both levels | b3, t3 |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passed on RTL; on the placed netlist only scan_out went unknown, since fixed (R24) | power-cycle |

## Status

Not signed off. No run has yet given SIGNOFF PASS at either level.

Closed:

- The bank passes every layout, timing, deck, equivalence, crossing,
  structure, bench, coverage, power and IR check of sign-off (b3).
- The top passes layout, timing in all modes and corners, crossings,
  equivalence, LVS, bench, gate-level bench, coverage, mutants and power
  and DRC (t3: 28 checks passed; failed only ir, levels and record). `make ci`
  passes from a clean clone in 12 minutes.
- RTL, testbench and reference model, two Murphi models (`make model`),
  the floorplan and scan check, equivalence of the placed bank, flat
  timing, scan shift on the netlists.

Open (each row is in `signoff/pending`):

- Bank mutants: 6 of 9 general and 7 of 13 control mutants caught, against
  85% and 70%. Most draws land in one lane, whose effect the vote hides.
- Gate-level bench from a random start failed in b3; the bench cause is
  fixed at a6e37d8 and not yet rerun in a whole run.
- The top's static drop on VDD, 1.136% against its level's 0.8% at the
  south strip, far from the five VDD taps; the grid needs more VDD straps
  across the bank row (`runs/top_ir.rst`).
- The check of levels (the bank's run is not PASS) and the recorded figures
  in `runs/signoff.csv`.
- Review rows still open in `doc/design_review.rst`: a directed case for
  R15, a simulation with delays for R18, an upset-reload run for R19.

The RTL is not frozen yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `l2t_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking testbench `l2t_tb` and the reference model |
| `tests/` | cases the project writes (`tests/cases/`), netlist benches (`tests/netlist/`) |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks; the bank flow through placement with its floorplan check and equivalence proof; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs sign-off and the project's own checks |
| `make model` | runs the two Murphi models (outside CI) |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
