Power intent
============

Release 1.5 handed off a UPF whose isolation strategies named the guard's
``tag_iso[b]`` and ``tag_iso_ctl[b]`` as the controls of every clamp, with
``scan_out`` among the port outputs, and whose power-state table (a PST on
the supply ports) allowed VDD_TAG off whatever ``test_mode`` was. The clamps
do something else. ``l2t_clamp`` enables the port clamps with ``test_mode |
~tag_iso`` and the control clamps with ``test_mode | ~tag_iso_ctl``, and
gates ``scan_out`` with ``test_mode`` alone, which ``tag_iso`` never reaches.
A chip's low-power check would have found 16 scan-output clamps on another
signal than the declared one and a second enable on every other clamp, or,
with those reports waived, accepted a domain declared isolated in TAG_OFF
with ``test_mode`` high, where every clamp is open. Nothing in the project
read the UPF, so none of this had been checked. The function is right in
every mode that the specification names, and the RTL, constraints and
layouts do not change.

The mend
--------

- Each strategy names the net that enables its clamps: the port outputs
  the clamp's ``port_enable``, the control outputs and the idle flag its
  ``control_enable``, both with sense low. ``scan_out`` has a strategy of
  its own on ``test_mode``, sense low, clamp value 0.
- The power states are written with ``add_power_state`` on the two supply
  sets and on PD_TOP, since a PST cannot state a logic condition. TAG_OFF
  holds ``test_mode`` low, and a state with VDD_TAG off and ``test_mode``
  high is illegal.
- ``make upf-check`` reads the file and proves it against the RTL of the
  top and against the ECO's patched RTL, which is handed off. The top is
  elaborated with the banks as black boxes, so every bank output is free.
  For each of the 52 isolated bank outputs of the four banks the check
  requires the output to enter the clamp instance that its strategy names,
  and proves by SAT that the named net at its sense gives the clamp value,
  that at the other level the clamp passes the bank output (so the named
  net is the only control), and that in every legal state with VDD_TAG off,
  with the guard holding ``tag_iso`` and ``tag_iso_ctl`` high, the named net
  is at its sense. It also requires every bank instance in PD_TAG, every
  bank output in exactly one strategy and the inputs declared unisolated.
- The self-test (``make upf-check-selftest``, cases in
  ``tests/cases/upf_faults.toml``) passes the file and fails ten changed
  copies, each with its expected finding, among them the scan outputs on
  ``tag_iso`` as before and TAG_OFF without ``test_mode`` low.

Both run in CI, about a minute together.

Before and after
----------------

The old file does not run in the check, which does not know ``add_port_state``
and ``create_pst``. Its isolation strategies were checked with the new power
states in their place, and the new strategies with the old states' lack of
a ``test_mode`` condition:

=========================================  ===========  =============================================
UPF                                        proofs       what fails
=========================================  ===========  =============================================
old strategies, new power states           100 of 156   every "clamped" proof (52): ``test_mode``
                                                        opens the clamp with ``tag_iso`` high; and
                                                        ``scan_out`` "passes" (4): the gate stays
                                                        closed with ``tag_iso`` low
new strategies, TAG_OFF without            104 of 156   every "isolated in TAG_OFF" proof (52)
``test_mode`` low
new file                                   156 of 156
=========================================  ===========  =============================================

::

    UPF CHECK PASS: 52 isolated bank outputs, 156 of 156 proofs succeeded
    legal states with SS_TAG off: PD_TOP.TAG_OFF (test_mode == 0)
    UPF CHECK SELF-TEST PASS: 10 changed copies fail

What the check does not cover
-----------------------------

- No tool that implements the UPF standard has read the file. Its syntax is
  held only to the commands that ``scripts/upf_record.tcl`` records, and
  their options are read as the project writes them.
- The proofs take the guard's enables as held high while VDD_TAG is off.
  That the sequencer and guards do so is the power-cycle simulations' part
  (specification, "Power sequence"), not the check's.
- The supply and level-shifter statements are read but not compared with
  the layout, whose supply connections sign-off's LVS checks.

The release run r17
-------------------

r17 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` once, from one
clean clone at 7fd3c81, and all six steps passed: layouts (162 s), the
banks' sign-off (48 minutes), the tops' (66 minutes), the project's checks
at 120 MHz (14 of 14) and at 133 MHz (14 of 14), and the power checks (8 of
8). The sign-off steps took about twice r16's times. A CI run shared the
machine during the banks' sign-off, and the rest of the difference was not
traced. Its final DEFs of the bank, the base top
and the ECO'd top equal, byte for byte, those that a clean clone of 4f195b1
(release 1.5) built on the same machine, and ``runs/signoff.csv`` came out
unchanged, so every sign-off figure is r16's. The GDS files differ from
that clone's, and were not compared further.

::

    SIGNOFF OPEN l2t_bank (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN l2t_bank_133 (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels
    SIGNOFF OPEN l2t_top_eco (not signed off): 30 passed; open: levels
    SIGNOFF OPEN l2t_top_133 (not signed off): 30 passed; open: levels

The mutants row was tried again: sign-off's mutant run still lists
``sg13g2_slgcp_1`` as an empty box in ``mutants/boxes.v``, and b33 and b34
catch 6 of 9 general and 8 of 13 control mutants, as before.

``make handoff HANDOFF_RUN=r17`` wrote 24 files and the manifest ("commit
7fd3c81, run r17"), whose checksum of ``l2t.upf`` is that of the file in
``upf/``. ``signoff run --release`` then gave the same verdicts as r16's:

::

    SIGNOFF FAIL l2t_bank (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL l2t_bank_133 (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL l2t_top (not signed off): 30 passed; failed: levels
    SIGNOFF FAIL l2t_top_eco (not signed off): 31 passed; failed: levels
    SIGNOFF FAIL l2t_top_133 (not signed off): 31 passed; failed: levels

The banks' release runs (b35, b36) catch 6 of 9 general and 7 of 13 control
mutants.

A repeat on a new machine, r18
------------------------------

The build machine was replaced after r17, so r18 ran the same ``make
signoff SIGNOFF_FLAGS=--record THREADS=4`` once more, from one clean clone
at a592ff7, which holds 7fd3c81's design files and later documents only.
All six steps passed in 101 minutes: layouts (101 s), the banks' sign-off
(31 minutes, a CI run beside it for the first 10), the tops' (47 minutes),
the project's checks at 120 MHz (14 of 14) and at 133 MHz (14 of 14), and
the power checks (8 of 8). ``runs/signoff.csv`` came out unchanged, so
every figure that sign-off records is r16's and r17's again. Of the
project's figures, those read were the same as r17's: flat timing +0.917 ns
setup and +0.067 ns hold at 120 MHz and +0.084 ns setup at 133 MHz, edge
droop 61.6 mV at the bank and 67.7 mV in the top's north strip at 120 MHz,
and no electromigration check failed (28 on the bank, 55 on the top); the
rest were not compared. No earlier build was on the machine, so the final
DEFs were not compared with r17's. Its runs are b37, b38, t33, e18 and
e19.

Sign-off's lock check found no locked limits beside the clone, so each
whole run listed it as not applicable and passed one check fewer than r17;
``signoff run --only lock``, with its own ``--out`` and the limits in
place, then passed on all five configurations:

::

    SIGNOFF OPEN l2t_bank (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN l2t_bank_133 (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN l2t_top (not signed off): 28 passed; open: levels
    SIGNOFF OPEN l2t_top_eco (not signed off): 29 passed; open: levels
    SIGNOFF OPEN l2t_top_133 (not signed off): 29 passed; open: levels

The mutants row was tried again with sign-off 1.6d on the new machine:
``sg13g2_slgcp_1`` is still an empty box, and the banks catch 6 of 9
general and 8 of 13 control mutants. ``make handoff HANDOFF_RUN=r18`` wrote
24 files, and its manifest gives ``l2t.upf`` the same checksum as r17's.
The release verdicts were not run again.
