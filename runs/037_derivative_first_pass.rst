Runs 037 to 040: first synthesis, outline and first full pass of smr_l1
=======================================================================

The derivative ``smr_l1`` holds ``smr`` at ``LANES`` = 1 behind 128-bit and
16-bit streams. These runs took it from its first synthesis to an outline and
through one whole pass to GDS and sign-off. Every run used the derivative's
pinned 4 threads.

First synthesis
---------------

Synthesis at 740.7 ps took 3 s and gave 29,087 cells, 6,841 flip-flops and 7
clock gates, 4,353.1 um² of standard cells (4,851.8 um² with scan flip-flops)
and 8 macros. Its worst slack on ideal clocks was -49.1 ps, as ``smr``'s is
before any repair. The figures by unit from ``make GRADE=smr_l1 unit-size``
are in Noakhali-SMR Specification, section 20.3.

Aspect trials (run 037)
-----------------------

The first netlist was placed at four aspects with the plan's first floorplan,
each in a build folder of its own with the aspect as a trial setting of the
floorplan (since removed, with the outline fixed), then routed globally on
the placed database (``scripts/global_route_trial.tcl``) and timed by the loop
report on the placed DEF, with scan flip-flops, clock gates, OCV and
uncertainty in, on ideal clocks.

======  ===================  ===============  ==============  =====  ======
Aspect  Die (um)             Loops F / B      Overflow        SLVT   Placed
                             slack (ps)       first / final   cells  util.
======  ===================  ===============  ==============  =====  ======
1:1     108.108 x 108.540    47.2 / 45.7      2,353 / 3       3,038  66%
1.25:1  120.744 x 97.200     55.2 / 55.4      1,420 / 2       5,583  66%
1.5:1   131.760 x 89.100     49.3 / 52.5      7,211 / 22      4,021  66%
2:1     152.280 x 77.220     51.5 / 50.5      10,354 / 480    4,985  65%
======  ===================  ===============  ==============  =====  ======

A column of two SRAMs is 71.5 um high. At 1.5:1 and 2:1 the columns span most
of the core's height, so every east-west wire crosses them on M6 or M7, and
the overflow shows it. At 1:1 the three columns of cost and forward buffers
leave no room for the downward buffers near the middle, and the floorplan
pushed them into the west quarter beside the input slice. The loops' slack
lay within 10 ps (1.3% of the period) in every trial. 1.25:1 was taken: the
least overflow, and the downward buffers at the middle. The SLVT counts are
placement's repair on ideal clocks, and the ECO stage later returns most of
them. The outline was fixed at 120.744 x 97.200 um (11,736.3 um²) and is a goal
of ``signoff/smr_l1.toml``.

First route (run 038)
---------------------

The first pass routed with 2,458 violations left after the router's rounds,
all on M4 at the west edges of the eight SRAMs, and extraction in the ECO
stage then refused the layout::

    Violations left: 1434 Metal Spacing on M4, 612 Short on M4, 400 Lef58EolKeepOut on M4, ...
    [ERROR RCX-0577] 612 faults of the layout; no parasitics are kept.

Each faulty pin had a via on the pin and an M4 patch reaching 0.073 um into
the macro, onto its M4 supply rects (net ``_07290_``: ``RECT ( 11 -12 61 12 )``).
In ``smr``, the same pins are reached on M4 from the west with the via outside
the macro. Moving all macros by one 0.432 um step, or against the 0.57 um
gcell grid, changed nothing (2,493 and 2,482). Obstructions added before
detailed routing on a copy of the clock tree database showed the cause:

==========================================================  ==========
Route stage on a copy of the tree's database                Violations
==========================================================  ==========
``smr_l1`` as built                                         2,458
``smr`` as built                                            0
``smr`` with its notch obstructions removed                 4,954
``smr_l1``, 0.5 um obstruction in the die's corner, V4 only  0
``smr_l1``, same, M4, M9 or V0 only                         2,458 each
==========================================================  ==========

The router reaches these pins with a via on the pin while the block holds
no V4 obstruction at all. ``smr`` routes clean only because its notch
obstructions hold every layer. The derivative's floorplan now places a 0.5
um V4 obstruction in the die's south-west corner, outside the core, and its
floorplan check accepts exactly that one. Placement and timing were unchanged
by it (slack 13.9 and 8.9 ps before detailed routing in both).

First full pass (run 039)
-------------------------

With the fix the route ended with 0 violations. The ECO stage found setup
+11.5 ps and hold +9.0 ps on its extraction, returned 1,556 SLVT cells to LVT
in place (3,402 to 1,846), resized one clock gate and three leaf buffers, and
rerouted 3,288 nets with 0 violations. The whole sign-off run gave::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  drc          3 of 3 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  power        3 of 3 items passed, 337 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS smr_l1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same database: floorplan and spares on
the placed and final DEF, scan shift and capture, the clock report, the loop
report, the SLVT share, the hold report, the equivalence of the final
netlist, the drop share, the power budget and the abstract check's timing
steps on the built views. All passed but the abstract check at FF, whose
least input hold margin (10.52 ps, ``s_axis_tdata[124]``) is 0.28 ps under the
10 ps plus 1% of the arc that the project holds the change of release 1.3.1
to. It meets the 10 ps alone. The figures against the targets follow.

======================================  ===================  =========================
Item                                    Target               Run 039
======================================  ===================  =========================
setup at SS, functional                 at least +10 ps      +19.2 ps
setup at TT and FF, functional                               +115.8 and +168.8 ps
hold at SS, TT and FF                   met                  +29.8, +17.7 and +9.2 ps
scan shift at 200 MHz, setup and hold   met                  +2,581 ps, +9.2 ps
port budgets 296, 370 and 333 ps        met                  sign-off's sdc and slack
forward and backward loop at SS         met                  +19.7 and +12.5 ps
loops' SLVT share, engine and path      reported             4.5% and 5.1%, 0 and 5 cells
SLVT cells                              at most 25%          1,846 of 33,070 (5.6%)
placed standard cells                   estimate 40,000      33,070 (510 spare cells)
cell area, macro area                                        5,233.8 um², 2,247.2 um²
utilization                             63% at synthesis     67.1% final
hold buffers                                                 1,706 (507 on SRAM pins)
register skew at SS, all registers      at most 22 ps        16.5 ps
mean register arrival at SS                                  200.2 ps
SRAM clock arrival at SS (mean)                              136.7 ps
power at TT                             at most 102 mW       97.8 mW
  SRAM group                            65.3 mW planned      65.4 mW
  logic (clock, sequential, comb.)      about 33.9 mW        32.5 mW (6.7, 16.8, 8.9)
  leakage                                                    1.1 mW
static drop, VDD and VSS                within 2.25%         1.05% and 0.91%
global-route overflow                                        30 after the first
                                                             route, 1 at detailed start
router and DRC                          clean                0 and 0 (28,978 stock
                                                             markers not judged)
input hold margin at FF, least          at least 10 ps       10.52 ps, ``s_axis_tdata[124]``
throughput                              136 cycles a row     136
======================================  ===================  =========================

Not run or not judged: the abstract check's layout and neighbour steps,
which are written for the L and its notch (the derivative's neighbours on
the west and south edges come with its hand-off); the four-state reset run
and the SRAM wrapper test, which are ``smr``'s and cover the shared RTL;
``[[rebuilt]]``, since the derivative has no committed views yet. Three
control mutants survive (17 of 20 caught, the bar is 14): sequencer
mutant 91 (``|tag_valid[PIPE-2:0]`` stuck at 1) delays a step by a cycle in
one state of the output FIFO and changes no beat, which only a cycle-exact
model would catch, and mutants 97 and 107 remove resets of registers that the
second cycle of the shortest legal reset, or the first period, sets anyway.
The spare flip-flops' gates have their enable tied low, as in ``smr``.

Input hold margin (run 040)
---------------------------

The abstract check of run 039 found ``s_axis_tdata[124]`` with 10.52 ps of hold
margin at FF in the Liberty view, under the 10.80 ps that 10 ps and 1% of its
arc make. Its flat hold slack at FF was 9.09 ps, 1.4 ps under the view's
margin, and 17 ends lay under 12 ps on the ECO stage's extraction. The
derivative's ECO stage now keeps 12 ps of hold, and its bound on utilization
rose from 60% to 75%, since its core holds 67% after routing (the first try
stopped with RSZ-0050 at the old bound). Repair put 715 buffers on the paths
of those 17 ends, resized 30 cells and rerouted 4,772 nets with no violation.

=====================================  ===========================  ===========================
Figure                                 Run 039                      Run 040
=====================================  ===========================  ===========================
least input hold margin at FF (view)   10.52 ps, s_axis_tdata[124]  20.73 ps, s_axis_tdata[116]
setup at SS                            +19.2 ps                     +19.0 ps
hold at SS, TT and FF                  +29.8, +17.7, +9.2 ps        +38.3, +21.8, +13.5 ps
loops at SS                            +19.7 and +12.5 ps           +19.7 and +12.6 ps
hold buffers (on SRAM pins)            1,706 (507)                  2,421 (653)
placed standard cells                  33,070                       33,785
cell area                              5,233.8 um²                  5,275.3 um²
power at TT, logic                     97.8 mW, 32.5 mW             97.9 mW, 32.6 mW
register skew at SS, mean arrival      16.5 ps, 200.2 ps            16.4 ps, 200.1 ps
SLVT cells                             1,846 (5.6%)                 1,846 (5.5%)
static drop, VDD and VSS               1.05%, 0.91%                 1.05%, 0.91%
router and DRC                         0 and 0                      0 and 0
=====================================  ===========================  ===========================

The whole sign-off run gave SIGNOFF PASS with 28 checks again, and every
project check passed, the abstract check's timing steps with them. Repair
added about 42 buffers for each end it fixed, which the 0.1 mW of power
shows to be cheap here, and it was not pared down.

CI
--

``.ci/run`` on a clean checkout of commit c5b7c71 beside the locked files,
with the derivative's chain at 4 threads beside the released grades' chains
at 8, passed in 1,486 s: 42 check cases, the released layouts' sums equal,
the derivative's layout, checks and sign-off groups. A run that started the
check cases only after all three chains took 1,923 s, over the 30-minute
aim, so the cases now run as soon as ``smr`` and the derivative stand,
beside the end of the grade's chain.
