Runs 041 to 045: hand-off of smr_l1, release 1.4
=================================================

Release 1.4 hands off the one-lane derivative ``smr_l1``. Run 040 had
passed sign-off, and these runs close what its hand-off lacked: a flow
library that takes the design's settings without rewriting, the input hold
margin fixed on the inputs' own paths, the abstract check in the chip's frame,
committed views and integration notes, pictures, and a wider draw of DRC
windows and mutants. The outline is a locked limit from this release on
(die area 11,736.0 to 11,736.5 um², cells at most 60,000), and the
derivative's own outline goal was taken out since the included limits hold
it. Every derivative run used its pinned 4 threads.

Settings folder
---------------

The derivative had run copies of ``flow/lib``'s stage scripts, the synthesis
script and the report scripts, rewritten by sed so that ``flow/smr/`` read
``flow/smr_l1/``. Every script now sources ``flow/lib/settings.tcl`` and
reads its settings through ``settings_file NAME``, which takes the folder
from ``FLOW_SETTINGS``. make exports that variable from the grade, there is
no default, and the procedure stops when the variable is unset, the folder
is missing or it lacks the file. The GDS script takes the top cell's name
from the folder's ``setup.tcl``. Each stage's input sums name the folder.
The two new cases see a stage script stop::

    Error: views_lef.tcl, 6 settings: FLOW_SETTINGS is not set, make passes the design's settings folder
    Error: views_lef.tcl, 7 settings: no clock.tcl in build/check_cases/settings_lacking

The sums of run 040's final DEF, netlist and GDS were committed first
(``signoff/smr_l1_run040.sha256``, commit ca665e5). After the change every
stage of all four layouts ran again, since their scripts' content changed,
and ``make released-sums`` and ``make derivative-sums`` found all 12 files
equal: the released layouts equal to release 1.3's sums and the derivative
equal to run 040, each within two or three minutes of layout time.

Input hold at its cause (run 041)
---------------------------------

Run 040 raised the ECO stage's hold margin from 10 to 12 ps and got 715
buffers. They were traced from the final DEF to the first pin that is no
hold buffer, and the hold slack of those pins was read at FF before any
hold repair, on a copy of the stage run with hold repair off (same
extraction and the same SLVT return). The 715 buffers stand in front of
719 pins.

==========================  =====
Pin behind the buffers      Count
==========================  =====
register D                  438
SRAM input                  146
register SI                 84
logic input                 35
input port buffer           16
==========================  =====

By unit, the belief unit had 147, the forward SRAM buffers 165, the cost
buffers 98 and the input slice 27. Of the 668 pins that are timing ends, 10
were under 12 ps before repair; the others had 12 to 25.1 ps, a median of
19.2 ps. The stage's hold repair pads ends that meet the margin narrowly
until it reaches its buffer cap, which was 2% of the instances, exactly
715, so the cap set the count, not the ends. A cap of 0.25% and one of
0.1% each gave 100 buffers, the repair's least cap, with the same worst
hold (11.73 ps).

The derivative now keeps 10 ps of hold. For hold repair alone, the inputs'
minimum delay is lowered by 2 ps (``eco_input_hold_extra``), so that their
own paths are held to 12 ps: the worst input's Liberty view at FF read 1.4 ps
more than its flat slack in run 039, and every input must keep 10 ps and 1%
of its arc. Hold repair is left out of the derivative's ECO stage (a buffer
cap of 0), and every end under the margin gets one delay buffer in front of
its pin instead. The ECO stage of run 041::

    eco input hold: 2 ps more at the inputs, worst hold 6.3 ps
    eco hold patch: round 1, 7 endpoints, 7 buffers in all
    eco after: setup 11.2 ps (tns 0.0), hold 10.6 ps (tns 0.0), slew 0, cap 0, fanout 0, area 7560 um2

The seven ends were the data inputs of six input-slice registers and the
scan input of one belief register. The released grades' ECO stages take the same script with
no input extra and their own cap, and rebuilt equal to their sums. The
figures of the three runs follow.

=====================================  ============  =============  ============
Figure                                 Run 039       Run 040        Run 041
=====================================  ============  =============  ============
least input hold margin at FF (view)   10.52 ps      20.73 ps       14.33 ps
input of least margin                  [124]         [116]          [47]
setup at SS                            +19.2 ps      +19.0 ps       +19.1 ps
hold at SS                             +29.8 ps      +38.3 ps       +29.8 ps
hold at TT                             +17.7 ps      +21.8 ps       +17.7 ps
hold at FF                             +9.2 ps       +13.5 ps       +10.2 ps
loops at SS                            +19.7, +12.5  +19.7, +12.6   +19.7, +12.5
hold buffers (on SRAM pins)            1,706 (507)   2,421 (653)    1,713 (507)
placed standard cells                  33,070        33,785         33,077
cell area                              5,233.8 um²   5,275.3 um²    5,234.3 um²
SLVT cells                             1,846         1,846          1,846
power at TT, logic                     97.8, 32.5    97.9, 32.6     97.8, 32.5 mW
register skew at SS, mean arrival      16.5, 200.2   16.4, 200.1    16.5, 200.2 ps
static drop, VDD and VSS               1.05, 0.91%   1.05, 0.91%    1.05, 0.91%
router and DRC                         0 and 0       0 and 0        0 and 0
=====================================  ============  =============  ============

The inputs named are bits of ``s_axis_tdata``. Run 041 was a whole
``make signoff-derivative`` in the work tree at commit 429e7e5, with
``--record``: SIGNOFF PASS, 28 checks, and every project check passing.

Abstract check in the chip's frame
----------------------------------

The layout and neighbour steps take the outline and neighbours from a table
by design. For ``smr_l1`` the layout step checks the rectangle, that every
signal pin lies on the west or south edge, and that no two pins touch. The
neighbour step abuts a test block on the west edge (the focus-measure stage)
and one on the south edge (the blend path), each closed on M1 to M7 except a
band of 2.16 um along the shared edge, and routes six nets from each to pins
of its edge::

    abstract_check: neighbour: routed 12 of 12 nets to u_west and u_south (6 from west pins to u_west, 6 from south pins to u_south), 165 um of wire, 0 violations
    abstract_check: PASS (layout neighbour ss ff)

``smr``'s lines did not change. A LEF with ``scan_out[3]`` on the north edge
and one whose obstructions reach 1 um into the west block are refused. The
test blocks' band means the step proves that the pins can be reached from
the abutting side and that nothing crosses the outline, not that the pins
line up with a real neighbour's.

Views, pictures and the SLVT line
---------------------------------

``views/smr_l1/`` holds the GDS (time stamps zeroed), LEF, both Liberty
views, the netlist, both SPEF files, the four SDC files and the loop report,
each a ``[[rebuilt]]`` entry (12 of 12 equal). ``doc/smr_l1_placement.png``
(``make GRADE=smr_l1 placement-picture``) colours the placed cells by the
unit whose registers they feed, the SRAMs by group, the 30 islands and the
pins. The floorplan checks count SLVT among logic cells only: 1,846 of 33,077
for the derivative's final DEF, 3,304 of 65,243 for ``smr``'s.

Wider look before release
-------------------------

Sign-off's DRC runs the deck on a sample of windows of about 10 um, and
``--seed`` draws others. The drc group ran with seeds 1 to 4 on each release
layout, every run in its own folder, outside CI, at 4 cores and low
priority: the three released layouts from the files that equal their sums,
and the derivative's run 041 layout. Every one of the 16 runs passed with no
judged marker (the stock markers of 13 or 14 rules that stock blocks break
too are not judged). Each log names the count of its windows, not their
places, so ``scripts/drc_windows.py`` located each window from its clipped
vias (cells crossing a window's edge are kept whole, so a window without
vias in ``smr``'s notch is placed from its cells) and counted the windows
that the draws covered together.

===============  ===============  ==================  ==================
Layout           One draw         Seeds 1 to 4        With the default
===============  ===============  ==================  ==================
smr              65 of 324        155 (47.8%)         167 (51.5%)
smr_1500         65 of 324        152 (46.9%)         166 (51.2%)
smr_1500_eco1    65 of 324        152 (46.9%)         166 (51.2%)
smr_l1           36 of 130        82 (63.1%)          88 (67.7%)
===============  ===============  ==================  ==================

The grade and its change share the die, so the same seeds drew the same
windows. No marker was found, so no row joins ``signoff/pending`` for a
released layout and nothing on the derivative had to be fixed.

The derivative's mutants ran with seeds 1 and 2. Seed 1 caught 30 of 30 and
18 of 20 control mutants, seed 2 29 of 30 (and one more proved equivalent) and 17 of
20. The six survivors were read against the RTL, and none can change a port:

- seed 1, mutant 92 (``smr_input.sv`` line 121) acts only when a column pop
  leaves the column counter at 127, where the sequencer's step index is 128
  and it no longer waits for a column, and ``column_ready_next`` feeds
  nothing else;
- seed 1, mutant 98 holds ``return_lanes`` at its reset value 01, which is
  the only lanes value that the derivative accepts;
- seed 2, mutant 6 writes one stray word into a downward buffer at the first
  return period after reset, a strip's first row, whose message is dropped,
  and the period writes every address before the next row reads it;
- seed 2, mutants 92 and 104 add SRAM reads at steps 128 to 135 of a return
  period, whose data no belief step takes and which hit no address being
  written;
- seed 2, mutant 95 gives the forward clocks one edge after reset, at which
  the write request and the first column are still 0.

No test at the ports can catch them, so the bench was not changed, and the
reasons stand in the pending row ``project:control_mutants``. The default
draw still leaves 91, 97 and 107, as in run 039.

Release 1.4 (runs 042 to 045)
-----------------------------

One ``make signoff`` on a clean checkout of commit b9fc83e, beside the locked
files, built all four layouts from the RTL and ran each one's project checks
and whole sign-off run in turn, and then the released layouts' sums. It
ended with exit 0 in 5,716 s::

    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_1500_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    released-sums: PASS, 9 files equal their releases

The derivative's run passed ``rebuilt`` (12 of 12, the committed views equal
to the rebuild) and the locked outline. Its final DEF, netlist and GDS
equalled run 041's byte for byte (GDS time stamps aside), and its figures
were run 041's. These three files then joined
``signoff/released_layouts.sha256``, so that CI and ``make signoff`` hold all
four released layouts to their sums. The released grades' figures equalled
those of release 1.3 and 1.3.1 (runs 034 to 036). The summaries are
``signoff_017_release_smr.txt`` to ``signoff_020_release_smr_l1.txt``.

The derivative's figures against its targets follow, from run 045, which
equals run 041.

=======================================  ==========================  ======================
Target                                   Specification               Run 045
=======================================  ==========================  ======================
setup at SS                              at least +10 ps             +19.1 ps
hold at SS, TT and FF                    met                         +29.8, +17.7, +10.2 ps
scan shift at 200 MHz                    met                         +2,581 ps, +10.2 ps
port budgets 296, 370 and 333 ps         every arc within its limit  met at SS and FF
input hold margin at FF, Liberty view    10 ps and 1% of the arc     14.33 ps
hold buffers                             at most 1,800               1,713
SLVT cells                               at most 25% and 1,846       1,846, 5.6%
static drop, VDD and VSS                 within 2.25%                1.05%, 0.91%
power at TT                              at most 102 mW              97.8 mW
register skew at SS                      at most 22 ps               16.5 ps
row-sweep loops at SS                    met                         +19.7, +12.5 ps
router and DRC                           clean                       0 and 0
throughput                               136 cycles a row            136
die area                                 11,736.0 to 11,736.5 um²    11,736.3 um²
=======================================  ==========================  ======================

Every target is met, so no row of the derivative's targets joins
``signoff/pending``.

A clean CI run of commit 3faecc5 during the work, with other runs beside
it, failed once in ``smr``'s mutant group on a fault of the sign-off
tool's own runner (``prlimit: failed to execute ... test=stalls,seed=3.sh:
Text file busy``), while every other check passed; it took 1,563 s.

CI (``.ci/run``) then passed on a clean checkout of commit c36a8e8, whose
released sums hold the derivative's layout, on a quiet machine in 1,508 s:
the four layouts with their checks, the check cases and the 12 released
files equal to their sums.

Input slice placement
---------------------

The derivative's placement picture shows the input slice as a column near
the middle of the die, while Noakhali-SMR Specification, section 20.4, puts
the slice's pins, the costs and the handshake, on the west edge. Run 041's
placed and final DEFs were read as they stand, the final one equal to its
released sum, and nothing was rebuilt. A scratch script took the slice's
cells by the classes of ``scripts/placement_picture.py``, which gives 305
registers named ``u_core.u_input`` and 658 cells in all (657 in the final
DEF). Positions are cell centres in um, and the core's west edge lies at
x = 1.08 um. The slice's spread in both databases follows.

=========================================  ===================  ===================
Figure                                     Placed DEF           Final DEF
=========================================  ===================  ===================
registers, x least, median, largest        54.19, 65.58, 76.44  54.19, 65.47, 76.44
registers, y least, median, largest        1.22, 49.27, 95.98   1.22, 49.27, 95.98
registers within 20 um of the west edge    0 of 305             0 of 305
centroid of the registers                  65.61, 45.19         65.62, 45.19
all cells, x least, median, largest        1.46, 65.74, 76.44   1.35, 65.69, 76.44
cells within 20 um of the west edge        2 of 658             2 of 657
centroid of all cells                      65.39, 42.77         65.45, 42.79
=========================================  ===================  ===================

The 256 data registers (``entry_data``) fill the core's height between
x = 54.2 and 72.6 um, as the pins fill the west edge. The other 49 registers
stand at y = 10.7 um or lower among the sequencer's, except
``write_pointer`` at y = 43.6 um. The two cells near the west edge are the
push gate and an inverter beside the handshake pins.

The picture suggested that the cost SRAMs' write pins, in the east column at
x = 111.0 um, pull the slice east. The data does not confirm this. No load
of the 305 registers is an SRAM pin, directly or through logic. In the
placed DEF their 352 data loads are 309 pins of logic that also feeds other
units (299 cells, 291 of them inverters on the registers' inverted outputs,
leading to the lane's input register and back into the slice), 27 of the
slice's own logic, 10 of the sequencer's, 3 cells added by the flow, 2 of
port logic and one of the lane's. Within the cycle their data paths end at
the slice's own registers, at 44 registers of the sequencer, at the lane's
128 input registers (``input_cost``, median x 71.9 um), at one output
register and at ``err_cfg``, ``err_row`` and ``s_axis_tready``. The cost
SRAMs' data pins lie four register stages further on, behind ``input_cost``,
the forward engine's cost registers (median x 83.7 um), its cost delay
(104.1 um) and the cost buffers' write registers (108.0 um). The slice
therefore stands at the head of the forward engine's cost path, beside the
logic and the input register that it feeds.

The nets that touch the slice show the same. In the placed DEF they hold
15,960 um of half perimeter, and 57.4% of it (9,165 um) lies in the 131 nets
that join a pin or its port buffer at the west edge. On all its other nets,
grouped by what they join, the median x of the pins outside the slice lies
between 57.6 and 65.7 um. Each cost bit reaches the west edge only through
its pin and port buffer, and the placement put the length on that net and
kept the slice beside its fan-out. In the final DEF the same 131 nets hold
63.0% of 14,558.5 um.

Port timing was read on the final DEF with ``final.spef`` in OpenROAD, one
corner per session, with the kit's SS or FF Liberty files and the SRAM's,
the LEFs, ``constraints/func.sdc`` and propagated clocks. The margins of the
stream's ports follow in ps, with the routed wire from each pin to its first
registers. For ``s_axis_tdata`` the margins are the largest, the median and
the least over its 128 bits, and the wire is the median and the largest. The
wire of ``s_axis_tvalid`` is its whole tree, through 620 cells to 264 first
registers, and that of ``s_axis_tready`` runs from its register.

======================  =========================  ======================  ==============
Port                    Setup at SS                Hold at FF              Routed wire
======================  =========================  ======================  ==============
s_axis_tdata            +254.71, +217.15, +161.28  +47.45, +26.20, +12.93  76.1, 101.6 um
s_axis_tvalid           +26.08                     +39.38                  1,287.0 um
s_axis_tuser            +240.55                    +24.93                  105.5 um
s_axis_tlast            +231.04                    +22.18                  105.3 um
s_axis_tready (output)  +227.38                    +83.77                  107.2 um
======================  =========================  ======================  ==============

Every port of the stream meets its budget at both corners. The plan gives
the inputs 296 ps of the 740.7 ps period, which leaves 422.7 ps inside the
block after the 22 ps of uncertainty. The data inputs keep at least
161.28 ps of it, at ``s_axis_tdata[69]``, whose port buffer (a delay cell in
the final layout) drives 12.77 fF from the west edge with a 239 ps slew.
``s_axis_tvalid`` keeps 26.08 ps. Its push gate stands beside the pin, and
the path runs 60 um east and then 37 um south to the count logic and the
``s_axis_tready`` register near the south edge. It takes 336.1 ps after the
input delay to reach that register, which also sees the clock 34.1 ps before
the mean arrival that the input delay is counted from. The push gate drives
8.95 fF into the run east and a repair buffer 7.57 fF into the run south.

The hold target of 10 ps and 1% of the arc comes to 10.42 to 10.77 ps for
these inputs, by their arcs in the FF Liberty view. The least flat hold
margin is 12.93 ps at ``s_axis_tdata[47]``, 2.16 ps above its target
(14.33 ps in the view).

A floorplan change that holds the slice near the west edge, such as a
placement region for ``u_core.u_input`` or a keep-out that leaves a strip of
the edge to it, waits for a later release of the derivative. Release 1.4's
layout is released and stays as it is. Since the slice's fan-out stands
beside it, a region for the slice alone may move the long run from the pins'
nets onto the path to the lane's input register, which has the whole period
against the 422.7 ps of an input path.

No placement with a region or a keep-out was run, so what such a change
gains or costs at the ports, in the row-sweep loops or in congestion is not
known. Only run 041's layout, placed with seed 1, was read. The TT corner
and the shift mode were not read, and the port margins are flat, on the
block with its SPEF, so that only the hold targets come from the Liberty
view. The scratch scripts are not part of the repository and are not checks.
