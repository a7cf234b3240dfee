Flat timing: input hold in shift
================================

``make flat-timing`` links the top's final netlist with the four banks'
netlists and reads each level's parasitics, one session a mode and corner.
After the whole run t4 (commit 8133736) it passed five of its six reports
and failed the sixth:

::

   FAIL build/flat_timing/scan_shift_fast.rpt: setup WNS 3.776, hold WNS -0.013,
        15 setup and 5 hold paths, 5 violated

The five paths run from ``core0_req_data`` bits to
``g_core[0].u_core_port.second_payload_q`` and passed the top's own sign-off.
The port budgets count from the clock arrival of the register nearest the
mean of all registers. At the top alone that mean is over the top's own
registers, and its reference register had 1.907 ns at fast in shift. Across
the hierarchy the banks' registers join the mean, and the reference came at
1.843 ns, 63 ps earlier, which the input paths' hold slack of about 50 ps
could not absorb.

The ports belong to the hand-off block as a whole, so the margin goes into
the layout. The flow's constraints (``constraints/l2t_top.flow.sdc``) now
give the inputs a minimum delay of -0.1 ns, so that hold repair leaves every
input path 0.1 ns beyond its budget. Sign-off's constraints keep 0. The top
was rebuilt from a clean clone at 0066a4e (t5), with the bank of b4:

.. list-table::
   :header-rows: 1

   * - report
     - t4 setup
     - t4 hold
     - t5 setup
     - t5 hold
   * - func slow
     - +0.735
     - +0.124
     - +0.735
     - +0.124
   * - func fast
     - +2.860
     - +0.043
     - +2.776
     - +0.059
   * - func_iso slow
     - +0.735
     - +0.124
     - +0.735
     - +0.124
   * - func_iso fast
     - +2.908
     - +0.040
     - +2.780
     - +0.059
   * - scan_shift slow
     - +3.446
     - +0.038
     - +3.446
     - +0.259
   * - scan_shift fast
     - +3.776
     - -0.013
     - +3.776
     - +0.083

Up to t6 the top's SPEF for flat timing was extracted in the flat session
itself, with the via resistance of the platform's estimate settings and at
nominal capacitance, which read the top's worst path 0.7 ns optimistic. From
4ca26aa both levels' parasitics are sign-off's own extraction of each corner.
The record "Worst paths and the bank's timing views" gives the comparison.
