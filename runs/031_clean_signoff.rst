Release 1.2 signed off from a clean checkout
============================================

Commit d7d2fce was cloned beside the locked files into a folder with no
build folder, and ``make signoff`` was run for each grade in turn: every
stage to GDS, the views, the project's own checks (final slack and router
check, clock report, loop report, SLVT count, hold report, scan shift and
scan capture, four-state reset run, wrapper test, equivalence, abstract
load check with the neighbour in the notch), the whole ``signoff run
--record``, the drop share check at 2.25% and the power budget. Run 031 is
``make signoff`` for ``smr``, run 032 ``make GRADE=smr_1500 signoff``.

.. code-block:: text

   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)
   SIGNOFF PASS smr_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir_share: PASS (VDD and VSS within 2.25%)

Both configurations now hold the drop to 2.25% with a goal on sign-off's own
figure, and record the logic power as a goal without a bound. The summaries
are in ``signoff_009_clean.txt`` and ``signoff_010_clean_1500.txt``.

The table compares each grade with release 1.1 (runs 027 and 026). Sign-off
gives the slack, clock, power and drop. The project's reports give the
loops, SLVT count, hold buffers, region arrivals and skews and the SRAM
gates, and the route stage's log the overflow.

======================================  ===================  ===================  ===================  ===================
Figure                                  smr 1.1 (027)        smr 1.2 (031)        grade 1.1 (026)      grade 1.2 (032)
======================================  ===================  ===================  ===================  ===================
Setup, func, SS / TT / FF (ps)          +28.0/+116.0/+158.8  +22.3/+116.2/+162.8  +21.8/+85.9/+119.7   +14.1/+81.5/+121.0
Hold, func, SS / TT / FF (ps)           +24.7/+14.4/+9.4     +26.7/+15.5/+9.6     +18.3/+12.6/+7.6     +26.1/+15.3/+8.4
Setup, shift, SS (ps)                   +2,622               +2,606               +2,660               +2,655
Loops, worst slack at SS (ps)           +39.5 to +44.4       +22.8 to +35.4       +15.4 to +20.7       +18.7 to +22.5
Loops, SLVT among the engines' cells    9.7 to 10.7%         7.1 to 8.6%          19.1 to 20.0%        15.8 to 16.5%
SLVT cells, share                       6,797, 10.46%        5,338, 8.26%         11,131, 16.76%       9,937, 15.18%
Cells, synthesized / placed             57,257 / 64,983      57,257 / 64,659      57,995 / 66,416      57,995 / 65,632
Cell area, sign-off (um2)               10,400               10,275               10,516               10,394
Hold buffers                            3,871                3,687                4,287                3,586
Hold buffers at d / sram / si / other   1,167/2,031/293/380  1,903/1,184/295/305  1,832/1,746/311/398  2,032/1,074/310/170
Mean register arrival, SS / FF (ps)     270.4 / 172.4        241.4 / 155.5        290.9 / 186.3        243.9 / 156.1
Register skew, SS, all (ps)             25.0                 22.0                 32.7                 20.5
Register skew, SS, NW / SE / SW (ps)    16.6/20.6/21.9       17.3/18.0/21.3       28.8/26.6/27.7       17.3/15.7/19.7
Clock arrival, sign-off, SS (ps)        252.7                222.2                272.0                224.8
Clock skew, sign-off (ps)               21.5                 21.4                 29.9                 20.1
SRAM pins, mean arrival SS / FF (ps)    247.0 / 156.0        168.9 / 119.3        265.9 / 167.2        167.7 / 117.9
SRAM gates' clock at SS (ps)            n/a                  83.1 to 146.9        n/a                  81.5 to 145.1
SRAM gates' enable slack at SS (ps)     n/a                  64.5 to 181.7        n/a                  113.6 to 183.7
Power at TT (mW)                        198.1                195.6                219.6                217.6
SRAM / registers / comb. / clock (mW)   130.6/33.4/19.2/14.9 130.6/33.3/18.2/13.5 144.7/36.9/22.0/16.0 144.7/37.0/20.7/15.2
Logic power (mW)                        67.5                 65.0                 74.9                 72.8
Leakage (mW)                            2.2                  2.2                  2.2                  2.2
Static drop, VDD / VSS                  1.84% / 2.25%        1.13% / 1.23%        1.16% / 1.27%        1.27% / 1.38%
Overflow, first route / detailed start  14 / 7               14 / 3               26 / 18              64 / 16
Router and DRC violations               0 / 0                0 / 0                0 / 0                0 / 0
======================================  ===================  ===================  ===================  ===================

The tree's mean arrival fell by 29 ps in ``smr`` and 47 ps in the grade,
and the grade's tree now matches ``smr``'s, since its regions are balanced
on the tree as built. The hold buffers fell by 184 and 701 only. Those at
SRAM pins fell by 847 and 672, but those at data pins rose by 736 and 200,
because the gates now sit one level below the region taps and two gates
share a shorter part of their clock paths. The power fell by 2.5 and
2.0 mW, mostly in the clock tree (1.4 and 0.8 mW) and the
combinational logic, and misses its targets, whose rows in
``signoff/pending`` give the cause. The SRAM group is unchanged, since the
macros stay behind their gates.

What went unchecked: the equivalence proof covers the final netlists with
the SRAM gates' copies folded back, and the copies rest on the structural
check of ``scripts/fold_gate_copies.py``.
