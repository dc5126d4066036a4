Both grades signed off from a clean checkout
============================================

Commit bc40b29 was cloned into empty folders with empty build folders, and
``make signoff`` was run once for each grade: every stage to GDS, the views,
the project's own checks (final slack and router check, clock report, loop
report, SLVT share, hold report, scan shift, four-state reset run, wrapper
test, equivalence, abstract load check with the neighbour in the notch),
the whole ``signoff run --record`` and, for the grade, its drop check at
2.25%. Run 026 is ``make GRADE=smr_1500 signoff``, run 027 ``make signoff``
for ``smr``. Run 026's checkout did not lie beside the locked files, so its
lock check was not applicable. Run 028 repeated its sign-off in a checkout
beside them, on the same built layout, and gave SIGNOFF PASS with 29 checks,
the lock check included, and the same figures.

.. code-block:: text

   SIGNOFF PASS smr_1500: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)
   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The grade's layout equals run 025's byte for byte (``final.def``), and
``smr``'s equals release 1.0's, so its record rows in ``runs/signoff.csv``
are unchanged. The summaries are in ``signoff_007_clean_1500.txt`` and
``signoff_008_clean.txt``, the grade's loop and clock reports in
``loop_report_026.txt`` and ``clock_report_026.txt``. CI ran on a clean
checkout of the same commit beside run 026 and passed in 1,722 s.

The table compares the grade with release 1.0. Sign-off gives the slack,
clock, power and drop; the project's reports give the loops, SLVT share,
hold buffers and region skew, and the route stage's log the overflow.

======================================  ==========================  ==========================
Figure                                  smr, run 027                smr_1500, run 026
======================================  ==========================  ==========================
Period (ps)                             740.7                       666.6
Setup, func, SS / TT / FF (ps)          +28.0 / +116.0 / +158.8     +21.8 / +85.9 / +119.7
Hold, func, SS / TT / FF (ps)           +24.7 / +14.4 / +9.4        +18.3 / +12.6 / +7.6
Setup, shift, SS (ps)                   +2,622                      +2,660
Hold, shift, FF (ps)                    +9.4                        +7.6
Loops, worst slack at SS (ps)           +39.5 to +44.4              +15.4 to +20.7
Loops, SLVT among the engines' cells    9.7 to 10.7%                19.1 to 20.0%
SLVT share of all cells                 10.46%                      16.76%
Cells, synthesized / placed             57,257 / 64,983             57,995 / 66,416
Hold buffers                            3,871                       4,287
Hold buffers at d / sram / si / other   1,167 / 2,031 / 293 / 380   1,832 / 1,746 / 311 / 398
Mean clock arrival, SS / TT / FF (ps)   252.7 / 194.8 / 162.7       272.0 / 210.3 / 175.6
Clock skew, sign-off (ps)               21.5                        29.9
Register skew by region at SS (ps)      16.6 to 21.9                26.6 to 28.8
Port-register skew, sign-off (ps)       9.0                         12.9
Power at TT (mW)                        198.1                       219.6
SRAM / registers / logic / clock (mW)   130.6 / 33.4 / 19.2 / 14.9  144.7 / 36.9 / 22.0 / 16.0
Leakage (mW)                            2.2                         2.2
Static drop, VDD / VSS                  1.84% / 2.25%               1.16% / 1.27%
Overflow, first route / detailed start  14 / 7                      26 / 18
Router and DRC violations               0 / 0                       0 / 0
======================================  ==========================  ==========================

The grade meets its period with 6 ps less setup slack than release 1.0 at
its own, and with its loops 20 to 25 ps closer to their limit. Its clock
arrives about 20 ps later at every register and spreads wider in each region,
and the hold buffers on data pins rose by 665, while those before SRAM pins
fell by 285. A trial with the tree builder's skew bound at 20 ps in place of
30 gave a layout equal to run 024's byte for byte, so the bound is not the
cause, and the cause was not traced further. The drop is lower than release
1.0's since every clock cell of the grade was moved onto an M5 strap
(``023_grade_drop.rst``).
