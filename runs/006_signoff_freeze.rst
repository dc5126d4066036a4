RTL freeze and whole sign-off run
=================================

The output slice's last-beat register had no reset, and the four-state
reset check saw ``m_axis_tlast`` unknown for 451 cycles after reset. It
was given a reset, the twelve bench runs still passed, and the layout was
rebuilt from that RTL (commit 784381d). The RTL is frozen at that commit, and
the outline with it: a 175.50 um square less its north-east quarter of
87.75 um, 23,100.2 um2 of die and 22,346.7 um2 of L-shaped core.

The rebuilt layout then took one whole sign-off run with ``--record``, in
both modes at SS, TT and FF. Every check passed, and the record check had
nothing to compare until this run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns=0.037469  hold_slack_func_FF_ns=0.006688
   setup_slack_shift_SS_ns=2.606466  hold_slack_shift_FF_ns=0.006688
   ir_drop_pct=1.568  power_mw=196.14  macro_power_mw=130.57
   placed_cells=69294  drc_violations=0  router_violations=0
   clock_skew_ns=0.0234  port_skew_ns=0.0096
   lines_percent=100  branches_percent=100  mutants_percent=100  control_mutants_percent=85

The table compares it with the previous whole run.

====================  ===============  ================
Figure                Run 004          Run 006
====================  ===============  ================
Setup at SS           +21.6 ps         +37.5 ps
Hold at FF            +3.7 ps          +6.7 ps
Static IR drop        1.74%            1.57%
Power at TT           197 mW           196 mW
Verdict               FAIL             PASS
====================  ===============  ================

The power and IR figures rest on the SRAM's typical-only view and on the
specification's 1.0 mW a macro, so they are estimates. The run did not
cover scan capture, which no check here simulates, and the ECO stage was
not needed.
