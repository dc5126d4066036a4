Power budget of release 1.1
===========================

Release 1.2 recovers power and area from the clock tree and the hold
fixing. Its budget was taken first, from release 1.1's final layouts of both
grades. Sign-off's power check (``signoff run --only power``) was run on
copies of the two layouts and gave the same totals as runs 020 and 026:
198.07 mW for ``smr`` and 219.60 mW for ``smr_1500`` at TT under the
workload. ``scripts/power_budget.tcl`` (``make power-budget``) then split
sign-off's instance table by cell class. Clock cells are counted by level
from the ``clk`` pin through buffers and gates, with the wire that each one
drives. Hold buffers are classed as in ``make hold-report``. The register
rows are split by a power run of the project's own at TT with the final
SPEF and sign-off's activity, once as is and once with the registers' data
pins and outputs quiet. The clock pins take 72.8% of the registers' internal
power in both grades. Every sum matches sign-off's figure within 0.3 nW.

The table gives power at TT in mW.

=====================================  ==========  ==========
Group                                  smr         smr_1500
=====================================  ==========  ==========
SRAM macros, Liberty clock energy      112.52      124.92
SRAM macros, estimate                  16.00       17.76
Registers, clock pins                  20.47       22.77
Registers, data                        12.86       14.08
Clock buffers, levels 1 to 7           2.57        1.74
Clock buffers, levels 8 and up         12.20       14.09
Clock gates (14)                       0.14        0.15
Hold buffers, data pins                0.35        0.67
Hold buffers, SRAM pins                0.75        0.72
Hold buffers, scan links and other     0.25        0.28
Other logic                            17.76       20.19
Leakage, all cells                     2.20        2.23
Whole macro                            198.07      219.60
Logic (whole less SRAM group)          67.49       74.86
=====================================  ==========  ==========

Three points follow for the recovery. The registers' clock pins (20.5 and
22.8 mW) and the last two levels of the tree, which drive the 13,470 clock
pins and their wires (12.2 and 14.1 mW), are set by the register count and
cannot be recovered by the tree's shape. The 3,871 and 4,287 hold buffers
take 1.35 and 1.67 mW only, since most of them sit on data and SRAM write
pins that switch little. The logic targets of 62.0 and 69.0 mW therefore
need 5.5 and 5.9 mW from the upper tree levels, the hold buffers and the
other logic, which hold 22 and 25 mW between them.

Leakage
-------

Leakage reads 2.20 and 2.23 mW although the grade has 4,337 more SLVT
cells, because 2.06 mW of it is the 16 SRAM macros (128.9 uW each in their
Liberty view), the same in both grades. All standard cells leak 137 uW in
``smr`` and 169 uW in ``smr_1500`` at TT. An SLVT cell leaks about ten times
its LVT twin (an SLVT cell of other logic 6.7 to 7.1 nW, an LVT one 0.66
nW, an SLVT register 27.5 nW against 2.6 nW), so the grade's extra SLVT
cells add 34 uW, and leakage rises by 1.5% only.

=========================  ===========  ===========  ===========  ===========
Leakage by class (uW)      smr LVT      smr SLVT     grade LVT    grade SLVT
=========================  ===========  ===========  ===========  ===========
Registers                  34.9         3.4          34.5         7.7
Clock buffers and gates    0.4          27.3         0.4          25.0
Hold buffers               3.6          0            3.8          0.04
Other logic                26.8         40.4         24.8         72.5
All (cells)                65.6 (58186) 71.0 (6797)  63.5 (55282) 105.1 (11134)
=========================  ===========  ===========  ===========  ===========

The grade's later tree
----------------------

Release 1.1's grade clocks its registers 20.5 ps later at SS than
``smr`` (290.9 against 270.4 ps) with the same tree. A build of the grade
without the moves of clock cells onto straps, otherwise unchanged, gave a
mean of 288.9 ps and a register skew of 34.1 ps, against 290.9 and 32.7
ps with them, so the moves account for 2 ps at most. The cause lies in the
region trees. The clock gate of lane 0's belief unit stands at the centroid
of its 1,509 registers, 0.7 to 3 um from the line between the south-west and
south-east regions (x = 87.75 um). In ``smr`` it fell east and hung on the
south-east tree. In the grade's placement it fell west, so the south-west
region tree took the gate of a unit whose registers lie in the south-east,
and grew a level. The tree builder's region means before balancing were:

==========  =====================  =====================
Region      smr (ps)               smr_1500 (ps)
==========  =====================  =====================
North-west  280.3, latest          275.8
South-west  262.4                  302.5, latest
South-east  252.7                  278.5
==========  =====================  =====================

The balancing then delayed the two other regions by 24 and 27 ps to the
south-west's mean, and the whole grade followed. Figures from the flow's
clock tree stage logs and the project's clock reports of the three builds.
A grade build with that gate moved east by hand was not run. Release 1.2
keeps the rule that assigns a gate to the region of its centroid, and
measures its region means on the tree as built (run 030).
