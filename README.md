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

Figures are from whole sign-off runs from one clean clone. t6 is the top and
b6 the bank in one `make signoff` at commit f648704, with flat timing, the
netlist runs and the figures that sign-off does not measure. b7 is the bank's
sign-off again at 29143d8, on the same layout, with the bank's own bench and
the resultport run added to the bench and the RTL of freeze. The top's run at
29143d8 (t7) was still running when this page was written. See
`runs/README.rst` for every run and `runs/signoff.csv` for the recorded
figures.

| target | limit | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | slack >= 0 | bank +0.404 ns, top +0.182 ns, flat +0.735 ns | b7, t6, flat |
| hold at fast, 50 ps uncertainty | slack >= 0 | bank +0.096 ns, top +0.108 ns, flat +0.059 ns | b7, t6, flat |
| modes | func, func_iso, scan_shift | all three timed at slow, typical and fast, 69 slack items | t6 |
| scan shift clock | 25 MHz | timed in scan_shift at every corner | t6 |
| scan chains | full scan, no chain across levels | 4 per bank (438 flops each), 4 in the top, shifted through all 20 on the routed netlists | netlist-sims |
| throughput | one lookup a bank a cycle (99.5%) | 100.00% (uniform random traffic 66.1%) | b7 bench |
| snoop latency | at most 8 cycles | 8 | b7 bench |
| same-set lookup sees the previous cycle's write | exact | `forward` and `cases` pass | b7 bench |
| I/O budgets (core 3.3, data array 3.8, snoop 4.5 ns) | from the mean clock arrival | sdc, constrained and slack pass | t6 |
| outline | 5:1, banks in a row, channels <= 25 um | 6000 x 1200 um, channels 20.16 um | figures |
| bank utilization | 53% | 54.1% | figures |
| cells | about 71,000 | 71,593 synthesized (4 x 16,594 in the banks, 5,217 in the top) | b7, t6 |
| routing layers | bank Metal1-4, top Metal1-5, TopMetal2 rails | bank Metal2-4, top Metal2-5 (Metal1 for cell pins and rails) | b6, t6 |
| static IR drop at 1.25x peak power | 2% a rail summed over the levels | VDD 0.561%, VDD_TAG 0.258%, VSS 0.628% | figures |
| static IR drop, level share | 0.8% a level | bank 0.034%; top VDD 0.449%, VDD_TAG 0.172%, VSS 0.473% | b6, t6 |
| DRC, LVS | clean | clean at both levels | b6, t6 |
| power-cycle simulation on the netlist | no output unknown, responses as the model | passes on the routed netlists: 6,600 flops, 192 latches and 12 SRAMs forced unknown in each off period, 203 snoop responses against the model | netlist-sims |

## Status

Not signed off. The bank's runs b6 and b7 end SIGNOFF OPEN on its mutants alone,
and the top's run t6 ends SIGNOFF OPEN on levels alone, which waits for the bank's PASS.

Closed:

- The bank passes every check of sign-off but mutants (b7: 27 passed).
- The top passes every check but levels, which waits for the bank's PASS
  (t6: 29 passed), DRC and LVS among them.
- IR drop on every rail, after VDD straps were added in the bank channels
  (`runs/top_ir.rst`).
- Flat timing across the hierarchy in every mode at slow and fast, after an
  input hold margin in the top's layout (`runs/flat_timing.rst`).
- The directed runs of the review table: a request in the last RUN cycle
  before DRAIN (R15) and one core streaming to one bank while its result
  port drains the others (R3, bank rate 75.00% of cycles against 74.62%).
- The netlist runs (scan shift through 20 chains, power cycles, unknown
  values after reset), the review runs (`make review-sims`: upset reload,
  torn capture with SDF, queue depths 4, 8 and 12) and the lane-fault proofs,
  each with a self-test that fails on a bad copy. `make ci` passes from a
  clean clone with an empty home folder in 17 minutes at 7b2b559, on a
  machine shared with two sign-off runs (11 minutes alone at f648704).
- RTL, testbench and reference model, two Murphi models (`make model`), and
  every row of the review table (`doc/design_review.rst`).

Open (each sign-off row is in `signoff/pending`):

- Bank mutants, a `tool:` row. Sign-off's proof observes the enables of each
  lane's clock gates, so faults in one lane that the vote hides at every bank
  port survive: 6 of 9 general and 8 of 13 control mutants are caught, against
  85% and 70%. `make lane-fault-proofs` stands in: it proves the eight
  remaining survivors equal to the bank at its ports and SRAM pins
  (`runs/bank_mutants.rst`). The bank's own bench, which caught the ninth,
  counts in sign-off as an extra bench, which a release run does not allow.
- The top's check of levels, until the bank's run says PASS.
- The top's whole run on the final bench (t7) had not finished when this page
  was written; t6 ran on the bench before the resultport run.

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
| `make pictures` | the layout pictures of this page and of `runs/`, from the final GDS |
| `make bank-final`, `make top-final` | GDS of one level |
| `make handoff` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF |

`build/` is where every result goes. It is not committed; a link to a folder
with room is convenient.
