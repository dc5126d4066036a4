Releases 1.3 and 1.3.1 signed off from a clean checkout
=======================================================

Commit 7d7630a was cloned beside the locked files into a folder with no
build folder, and ``make signoff`` was run once. It built and signed off
``smr`` (run 034), then ``smr_1500`` (run 035), then the metal-only change
``smr_1500_eco1`` on the grade's final database (run 036), each with every
stage to GDS, the views, the project's own checks (final slack and router
check, the floorplan, spare and scan check of the final layout, clock
report, loop report, SLVT count, hold report, scan shift and scan capture,
four-state reset run, wrapper test, equivalence, abstract load check with
the neighbour in the notch, and for the change the LEF comparison and the
margin case), the whole ``signoff run --record``, the drop share check at
2.25% and the power budget. The run took 69 minutes.

.. code-block:: text

   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)
   power_budget: PASS (230250 instances, every sum within 0.0005 mW of sign-off's, worst 0.00033 mW)
   SIGNOFF PASS smr_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)
   power_budget: PASS (228055 instances, every sum within 0.0005 mW of sign-off's, worst 0.00033 mW)
   change-lef: PASS, build/smr_1500_eco1/views/smr.lef equals views/smr_1500/smr.lef
   change-margin-case: PASS, the thinner input is refused
   SIGNOFF PASS smr_1500_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)
   power_budget: PASS (228055 instances, every sum within 0.0005 mW of sign-off's, worst 0.00033 mW)

The summaries are in ``signoff_011_smr.txt``, ``signoff_012_smr_1500.txt`` and
``signoff_013_smr_1500_eco1.txt``, the clock reports in ``clock_report_034.txt``
and ``clock_report_035.txt``. The final DEFs of ``smr`` and the grade are byte for
byte those of the working build from which the views, pictures and change list
were committed.

Release 1.3 against release 1.2
-------------------------------

The table compares each grade with release 1.2 (runs 031 and 032). Sign-off
gives the slack, clock, power and drop. The project's reports give the
loops, SLVT count, hold buffers, region arrivals and skews, and the route
stage's log the overflow.

======================================  ===================  ===================  ===================  ===================
Figure                                  smr 1.2 (031)        smr 1.3 (034)        grade 1.2 (032)      grade 1.3 (035)
======================================  ===================  ===================  ===================  ===================
Setup, func, SS / TT / FF (ps)          +22.3/+116.2/+162.8  +19.1/+121.1/+168.1  +14.1/+81.5/+121.0   +12.9/+82.8/+122.1
Hold, func, SS / TT / FF (ps)           +26.7/+15.5/+9.6     +25.4/+15.5/+8.0     +26.1/+15.3/+8.4     +20.4/+10.3/+5.7
Setup, shift, SS (ps)                   +2,606               +2,589               +2,655               +2,650
Loops, worst slack at SS (ps)           +22.8 to +35.4       +17.1 to +24.3       +18.7 to +22.5       +11.8 to +16.7
Loops, SLVT among the engines' cells    7.1 to 8.6%          3.1 to 3.5%          15.8 to 16.5%        12.1 to 13.5%
SLVT cells, share                       5,338, 8.26%         3,304, 5.06%         9,937, 15.18%        6,726, 10.19%
Cells, synthesized / placed             57,257 / 64,659      57,257 / 65,243      57,995 / 65,632      57,995 / 66,027
Spare cells (of them)                   0                    1,088                0                    1,088
Cell area, sign-off (um2)               10,275               10,408               10,394               10,492
Hold buffers                            3,687                3,080                3,586                2,934
Hold buffers at d / sram / si / other   1,903/1,184/295/305  1,363/1,225/265/227  2,032/1,074/310/170  1,229/1,143/241/321
Mean register arrival, SS / FF (ps)     241.4 / 155.5        234.0 / 150.1        243.9 / 156.1        240.2 / 153.7
Register skew, SS, all (ps)             22.0                 20.3                 20.5                 21.2
Register skew, SS, NW / SE / SW (ps)    17.3/18.0/21.3       12.9/12.8/20.3       17.3/15.7/19.7       16.8/21.1/20.0
Clock arrival, sign-off, SS (ps)        222.2                214.9                224.8                222.2
Clock skew, sign-off (ps)               21.4                 19.2                 20.1                 19.8
Power at TT (mW)                        195.6                195.6                217.6                217.4
SRAM / registers / comb. / clock (mW)   130.6/33.3/18.2/13.5 130.5/33.2/18.2/13.7 144.7/37.0/20.7/15.2 144.8/36.8/20.5/15.2
Spare cells, power budget (mW)          n/a                  0.03                 n/a                  0.04
Logic power (mW)                        65.0                 65.1                 72.8                 72.6
Leakage (mW)                            2.2                  2.2                  2.2                  2.2
Static drop, VDD / VSS                  1.13% / 1.23%        1.07% / 1.15%        1.27% / 1.38%        1.29% / 1.17%
Overflow, first route / detailed start  14 / 3               64 / 30              64 / 16              39 / 4
Router and DRC violations               0 / 0                0 / 0                0 / 0                0 / 0
======================================  ===================  ===================  ===================  ===================

Power stayed within 0.1 mW of release 1.2 in both grades, against the
allowance of 1.0 mW. The power budget (``make power-budget``) puts the 1,088
spare cells at 0.03 and 0.04 mW, nearly all of it the internal power of the
64 spare gates' clock pins, with 1.4 uW of leakage. The rest of the
difference is the placement: in ``smr`` the clock group rose by 0.2 mW (the
gates' pins and the wire to them on 64 leaves, and the trimmed leaves) while
the registers and SRAMs fell by 0.1 mW each. With the return of SLVT cells
to LVT in the ECO stage, ``smr`` holds 2,034 fewer SLVT cells than release
1.2 and the grade 3,211 fewer. Setup fell by 3.2 and 1.2 ps, still above the
floor of 10 ps, and the grade's least hold at FF fell to 5.7 ps. Hold
buffers fell by 607 and 652, those at data pins by 540 and 803, while those
at SRAM pins rose by 41 and 69.

Release 1.3.1 against release 1.3
---------------------------------

The change connected one spare cell, ``spare_18_delay_0``, between the port
buffer of ``s_axis_tdata[64]`` and its two loads, by the seven operations of
``eco/smr_1500_eco1.txt``, and routed the three nets that they touched.
Release 1.3's own views have no input under the 10 ps target (least 11.32
ps, with 1% of the arc on top 11.01 ps), so the list took the input of least
margin. Sign-off's ``frozen`` check held the base layers, placement, pins,
pin order, outline, logic and clock tree, and the wires of M8 and M9, against
release 1.3's final DEF (10 of 10 items), with these figures.

===========================  =======
Frozen figure                run 036
===========================  =======
cells_added                  0
cells_removed                0
cells_resized                0
cells_moved                  0
nets_rerouted                4
===========================  =======

The fourth rerouted net, ``_002521_``, is a neighbour whose wire the router
moved; the change did not touch it. The LEF is byte for byte release 1.3's
(``make change-lef``), and so are the integration SDC files. The change's
load check holds every input to 10 ps of hold margin plus 1% of its arc,
and refuses the base's view with ``s_axis_tdata[64]`` 5 ps thinner (margin
6.32 ps, ``make change-margin-case``).

==============================  ============  ============  ============  ============
Input (ps)                      hold FF 1.3   hold FF 1.3.1 setup SS 1.3  setup SS 1.3.1
==============================  ============  ============  ============  ============
``s_axis_tdata[64]``            11.32         58.70         194.81        78.13
``s_axis_tdata[30]``            11.44         11.44         194.71        194.71
==============================  ============  ============  ============  ============

Every other figure of run 036 equals run 035's within 0.8 ps of slack and
0.001 mW of power: setup at SS +12.9 ps, hold at FF +5.7 ps, 217.4 mW at TT,
drop 1.29% and 1.17%.

What went unchecked: the equivalence proof covers the final netlists with
the SRAM gates' copies folded back, and the copies rest on the structural
check of ``scripts/fold_gate_copies.py``. The spare gates' enable is tied
low, so the flow's timer passes no edge to the spare flip-flops; their
gates' clock pins are reported instead. Sign-off 1.6d did not refuse the
review's failing case of tied spare clocks (run 033), so the spare gates
are kept on the plan's grounds, not on a failure seen.
