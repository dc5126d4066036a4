==============================
Noakhali-SMR Integration Notes
==============================

1 Macro
=======

The ISP carries one instance of ``smr``, an ASAP7 hard macro that regularizes the
focus-stack selection map. It sits between the focus-measure stage, which abuts its
west edge, and the blend stage, which lies beyond the ISP statistics block to the
south. The statistics block takes the notch in the macro's north-east corner. The
macro has one clock, one synchronous reset, one supply pair and no power domains.
Its function and ports are specified in Noakhali-SMR Specification and Noakhali-SMR
Interface.

The figures in these notes come from run 020, a whole sign-off run from a clean
checkout that built the routed layout of the frozen RTL and its views and passed
(SIGNOFF PASS), unless a figure names another run. Release 1.2 rebuilt the clock
tree of both grades, and with it the insertion delays, the arcs of the Liberty
views and the power. Section 12 gives these figures, and they replace those of
sections 5, 6 and 10 where they differ. Release 1.2 is a hand-off change: the
chip must load the new views and balance ``clk`` again.

2 Views
=======

``make views`` builds every view into ``build/smr/views/`` from the routed final
layout. ``make copy-views`` copies the text views (LEF, Liberty, SDC and the loop
report) into ``views/smr/``, where they are committed, and sign-off checks that the
committed copies equal a fresh build. The GDS, the netlist and the SPEF are not
committed. They are built from the release commit, and their SHA-256 sums stand
in ``signoff/released_layouts.sha256`` (section 16). The views are these.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - content
   * - GDS
     - ``smr.gds``, built
     - the signed-off GDS of the routed layout with its time stamps set to zero.
       The 16 SRAM macros (``fakeregfile_128x64``) are empty cells, because the
       kit has no layout for that macro.
   * - LEF
     - ``smr.lef``, committed
     - the abstract: outline, pins, supply pins and obstructions (sections 3
       and 4)
   * - Liberty SS
     - ``smr_ss.lib``, committed
     - timing at 0.63 V and 100 C
   * - Liberty FF
     - ``smr_ff.lib``, committed
     - timing at 0.77 V and 0 C
   * - netlist
     - ``smr.v``, built
     - the routed Verilog netlist with the 16 scan chains stitched, without
       filler cells
   * - SPEF
     - ``smr_ss.spef``, ``smr_ff.spef``, built
     - parasitics of the routed layout, for flat timing of the chip
   * - SDC
     - ``smr_func_ss.sdc``, ``smr_func_ff.sdc``, ``smr_shift_ss.sdc``,
       ``smr_shift_ff.sdc``, committed
     - the block's constraints in the functional and scan shift modes, one file
       for each corner, with no file of the project needed
   * - loop report
     - ``smr_loops_ss.txt``, committed
     - worst setup slack and SLVT share of the four row-sweep loops at SS

Each Liberty view is written by ``write_timing_model`` in a layout session of its
own, with only that corner's cell libraries loaded and the extracted parasitics of
the routed layout read. With both corners loaded, the FF view would take the SS
clock to output and hide hold misses at the chip. The session reads the functional
constraints without their ``set_driving_cell`` lines, so that no driving cell of
``clk`` can be counted into the arcs. Every arc therefore counts from the ``clk``
pin with no driver in front of it. On run 012 an SS model written with those lines
had the same tables.

Each input has a setup and a hold arc against the rising edge of ``clk``, and each
output a late and an early clock-to-output arc. The early arc stands in the timing
group that has an ``sdf_cond``, and a timer takes it for hold. The arcs carry neither
the block's 5% derates nor clock uncertainty, so the chip applies its own. The
views are of the functional mode. ``scan_en`` has no arc in them, as that mode holds
it at 0, and neither have the eight tied-low bits of ``m_axis_tdata`` (section 6).
``clk`` carries the clock tree latency (section 5) and the minimum period of the
block's own paths, 718.2 ps at SS and 418.9 ps at FF (run 020). The SRAM macro has
a typical view only, which both sessions take.

The kit has one extraction rule set. The two SPEF files are therefore one extraction
under two names, with the same resistances and capacitances, and the corners differ
only through the Liberty views.

The source constraints count the port budgets from the register nearest the mean
clock arrival, which a helper of the sign-off tool finds at run time. That register
is no pin of the chip, and the helper is not part of the hand-off. The integration
SDC counts the budgets from the clock edge at ``clk`` instead, with the arrival of
that register at the corner added (section 5). Each file therefore holds for one
corner. At every input it gives the same slack as the source constraints. An output
path loses the credit for the clock path that it shares with the reference
register (up to 22 ps at SS and 13 ps at FF in run 012, where it was last
measured), so the output delays are that much tighter. The driving cells are left out, because the chip's own drivers
replace them.

3 Outline and layers
====================

The die is L-shaped, a square of side W without its north-east quarter. Its six
vertices, from the south-west corner counterclockwise, are (0, 0), (W, 0), (W, W/2),
(W/2, W/2), (W/2, W) and (0, W). W is 175.50 um, derived in Noakhali-SMR
Specification, section 14, so the notch is 87.75 um square.

The LEF gives ``SIZE 175.5 BY 175.5``, the bounding box, and the L itself as an
``OVERLAP`` polygon of the six vertices (``OBS LAYER OVERLAP ; POLYGON ... ;``).
M1 to M7 are obstructed over the L, each by two rectangles, the south half and the
north-west quarter. M8 and M9 hold only the supply pins (section 4) and no
obstruction. The notch holds no obstruction and no pin, so the chip may place the
statistics block there. Inside the macro no cell, wire or via lies in the notch or
within 0.5 um of its two edges.

The kit's technology LEF has the ``OVERLAP`` layer commented out. OpenDB reads the
polygon only if that layer exists, so a chip flow creates it before it reads the
abstract.

.. code-block:: tcl

   odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

Without the layer OpenDB warns (ODB-0176) and drops the polygon. The polygon is the
last entry of the obstructions, so the metal obstructions are read all the same.
The macro then counts as its bounding box for placement, while its obstructions
still leave the notch open.

4 Pins
======

Signal pins lie on the west and south edges only, each on a track of its layer, 0.024
um wide and 0.084 um deep. The exact positions are in the LEF. The edges carry these
pins, with the positions of run 020 along each edge.

.. list-table::
   :header-rows: 1
   :widths: 12 8 64 16

   * - edge
     - layer
     - pins, in order along the edge
     - count
   * - west
     - M4
     - ``s_axis_tdata[127:0]`` (lane 0) from y = 1.39 to 85.39 um;
       ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast`` and
       ``s_axis_tready`` from 86.26 to 89.23 um; ``s_axis_tdata[255:128]``
       (lane 1) from 90.05 to 174.10 um
     - 260
   * - south
     - M5
     - ``rst_n`` at x = 70.13 um; ``clk`` at 73.10 um, below the centroid of the
       L (5W/12); ``m_axis_tdata[31:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``sts_busy``, ``err_cfg`` and ``err_row`` from 75.41 to
       95.47 um; ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` from 96.00
       to 111.50 um
     - 73
   * - north, east, notch
     -
     - none
     - 0

The supply pins ``VDD`` and ``VSS`` are the straps of the block's mesh, 1.6 um wide,
M9 running north-south and M8 east-west. The straps of each net repeat every 10.8
um, and each ``VSS`` strap lies 3.2 um west or south of a ``VDD`` strap. Straps
beside the notch stop at 86.25 um, 1.5 um short of it. ``VSS`` has two further M8
pieces from x = 45.0 um eastwards, one 1.6 um wide (y = 41.64 to 43.24 um) and one
0.8 um wide (y = 138.36 to 139.16 um), in the LEF of run 020. The chip grid joins
these straps, and M8 and M9 between them are open to the chip.

5 Clock
=======

``clk`` runs at 1.35 GHz (740.7 ps) in the functional mode and at 200 MHz (5,000 ps)
in scan shift. The macro's clock tree starts at its pin with a trunk of buffers that
runs to a tap near the centroid of the L and on to one tap in each of its three
quarters, each of which drives its quarter's tree. With the trees below the trunk
it holds 753 buffers and inverters and 14 clock gates (clock report of run 020).
The insertion delays from the ``clk`` pin at each corner are these (run 020, with a
20 ps transition at the pin for the Liberty figures).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - SS
     - FF
   * - earliest sink (an SRAM clock pin), the Liberty's ``min_clock_tree_path``
     - 192.5 ps
     - 122.9 ps
   * - latest sink (a register), ``max_clock_tree_path``
     - 262.8 ps
     - 170.7 ps
   * - mean arrival at the registers, the insertion delay to balance to
     - 236.7 ps
     - 153.4 ps
   * - reference register of the budgets, early and late arrival
     - 217.5 / 255.9 ps
     - 142.0 / 164.8 ps

The SRAM clock pins are driven from their clock gates' outputs ahead of the gates'
registers. On average the 32 SRAM clock pins are reached 23 ps before the
registers at SS and 16 ps before them at FF (clock report, run 020, with the driver
and derates of the functional constraints).

Sign-off, which drives ``clk`` from a ``BUFx2_ASAP7_75t_L``, puts the mean arrival at
252.7 ps at SS, 194.8 ps at TT and 162.7 ps at FF (run 020). The difference from
the table is mostly the delay of that driver.

The chip clock must reach the macro's registers together with the registers of the
blocks that exchange data with it. The chip's tree therefore treats the ``clk`` pin
as a sink with the mean insertion delay above, 236.7 ps at SS and 153.4 ps at FF,
and not as one with the Liberty's earliest or latest sink. Chip timing with the
Liberty views is exact either way, since every arc counts from the ``clk`` pin, but
the port budgets of section 6 assume the mean. The ``clk`` pin has 2.83 fF at SS and
3.29 fF at FF (run 020).

6 Port budgets
==============

The specification's port delays count from the mean clock arrival at the macro's
registers (constraints/func.sdc and constraints/shift.sdc). An input delay is the
time that the chip's path may take to bring a signal to the pin, and an output
delay is the time that the chip's path, with its setup, may take from the pin. The
minimum delays are 0 in every case, and a handshake signal takes the budget of its
own stream. The delays are these.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - ports
     - mode
     - input delay
     - output delay
   * - ``s_axis_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - func
     - 296 ps
     - 296 ps
   * - ``m_axis_*``
     - func
     - 370 ps
     - 370 ps
   * - ``sts_busy``, ``err_cfg``, ``err_row``
     - func
     -
     - 333 ps
   * - every port
     - shift
     - 2.0 ns (40%)
     - 2.0 ns (40%)

The functional mode holds ``scan_en`` at 0, so it has a budget in shift only. There
it falls after the last shift edge, and every SE pin and clock gate must see the
fall before the capture edge, one shift period later, and not before its hold time.
Every input goes to a register and every output comes from one, so no path runs
through the macro from port to port. Bits 16k+12 to 16k+15 of ``m_axis_tdata`` are
zero (Noakhali-SMR Interface, section 2) and driven by tie cells. Sign-off times the
macro with every input driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded
with 3 fF.

For the Liberty views the delays become limits on each arc, counted from the
``clk`` pin. P is the period, U_s = 22 ps and U_h = 8 ps are the setup and hold
uncertainties, D is the port's maximum delay, and L_e and L_l are the early and
late arrival of the reference register (section 5).

.. code-block:: text

   input setup arc            <= P - U_s - D - L_l
   input hold arc             <= L_e - U_h
   clock to output, late      <= P - U_s - D + L_e
   clock to output, early     >= L_l + U_h

These are the limits of the functional mode at each corner, with the worst arc of
each group in the views of run 020.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - arc
     - ports
     - limit SS
     - worst SS
     - limit FF
     - worst FF
   * - input setup
     - ``s_axis_*``, ``rst_n``, ``scan_in``
     - 166.9
     - 97.2
     - 257.9
     - 44.0
   * - input setup
     - ``m_axis_tready``
     - 92.9
     - 54.1
     - 183.9
     - 22.4
   * - input hold
     - every input
     - 209.5
     - 190.4
     - 134.0
     - 119.0
   * - clock to output, late
     - ``s_axis_tready``, ``scan_out``
     - 640.2
     - 508.4
     - 564.7
     - 306.1
   * - clock to output, late
     - ``m_axis_*``
     - 566.2
     - 453.5
     - 490.7
     - 269.0
   * - clock to output, late
     - ``sts_busy``, ``err_*``
     - 603.2
     - 452.2
     - 527.7
     - 263.4
   * - clock to output, early
     - every output
     - 263.9 (least)
     - 355.7
     - 172.8 (least)
     - 213.1

All figures are in ps. The least margins are 19.1 ps for input hold at SS and
15.0 ps at FF (both ``s_axis_tdata[20]``), 40.3 ps for the early clock to output at
FF (``m_axis_tdata[0]``) and 38.8 ps for the setup of ``m_axis_tready`` at SS. In scan
shift the same limits hold with P = 5,000 ps and D = 2,000 ps. The Liberty views
carry no shift arcs, so shift is timed with the netlist, the SPEF and the shift SDC.
Section 18 gives the shift slack of ``scan_en`` in every release.

``make abstract-check`` loads the committed LEF and Liberty views as a chip would. A
fresh OpenROAD session reads the kit's technology and cell LEFs, ``views/smr/smr.lef``
and a test netlist that wires every port of ``smr`` to a port of its own, places
the macro and checks the placement. Each Liberty view is then loaded alone with the
integration SDC of its corner, and every arc is read at a 20 ps input transition,
``clk`` included, and 3 fF of load, and held to the limits above. The check fails on
a port missing from the LEF or the Liberty view, a pin off the west and south edges
or in the notch, an obstruction in the notch, a size other than the frozen outline's,
an arc outside its limit, a missing file, an unparsed line or a crash. On the views
of run 020 it passed with 646 arcs of 332 ports.

A second session places a neighbour in the notch, as the statistics block will
stand. The test abstract ``tests/cases/notch_neighbour.lef`` is an 87.75 um square
block with M1 to M7 closed over it, placed with its south-west corner on the macro's
inner notch corner, so that it abuts both notch edges. No obstruction, ``OVERLAP``
box or pin shape of the macro may reach into it. Twelve chip nets then run from
ports on the chip's north and east edges, past the neighbour, to six of the
macro's west pins (M4) and six of its south pins (M5), and are routed on M2 to M7 by
the global and detailed routers. The session fails on an overlap, a router error, a
violation, or a net that is not connected from its port to its pin. On the views of
run 020 the 12 nets routed with 2,734 um of wire and no violation.

Its bad cases, a LEF with ``scan_out[3]`` moved into the notch, an SS view with
the clock to output of ``m_axis_tvalid`` 250 ps late, and a LEF whose west arm
reaches 1 um into the notch, each fail it.

7 Power
=======

The macro has one supply, nominally 0.7 V, timed at 0.63 V (SS) and 0.77 V (FF). The
sign-off power check of the routed layout at TT, at the workload's activity, gives
these figures (run 020).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - whole macro
     - 198.1 mW
   * - 16 SRAM macros, an estimate
     - 130.6 mW
   * - logic
     - 67.5 mW
   * - static IR drop inside the macro, each rail
     - 2.25% (15.8 mV) on VSS, 1.84% (12.9 mV) on VDD

The SRAM figure is 114.6 mW from the typical-only Liberty view of the macros and
1.0 mW that sign-off adds for each, so it is an estimate. At full rate the 16 macros
draw about 144 mW (Noakhali-SMR Specification, section 15).

The macro's grid joins the M1 and M2 rails to the M8 and M9 mesh through M5 and M6
straps at a pitch of 5.4 um and M7 straps at 10.8 um. Over each SRAM it adds M5
straps at 1.296 um above the macro's M4 supply pins and M7 straps at 4.32 um. The M6
straps keep the core's pitch of 5.4 um there too, because M6 is the only horizontal
signal layer across an SRAM.

The drop limit is 3% of the supply on each rail, from the chip's supply to the
cells. The macro's own drop was found with every M9 strap held at the supply, and it
takes 2.25% of that limit on its worse rail. The chip's drop to the supply pins adds
to it, so the chip grid must bring the supply to the straps within the remaining
0.75% (5.2 mV) on each rail.

8 Reset and scan
================

``rst_n`` is synchronous and active low, and the macro does not synchronize it. The
chip must drive it from a register on ``clk``, hold it low for at least 2 cycles
(Noakhali-SMR Specification, section 11) and keep the clock running meanwhile. While
the logic is in reset neither stream accepts a transfer (Noakhali-SMR Interface,
section 9).

``scan_en`` is held at 0 in the functional mode. It is high while the chains
shift, falls before the capture edge and rises again for the unload, and it enables
every clock gate of the macro. Shift runs at 200 MHz, the clock of the shift SDC,
which times ``scan_en`` as an input with the budget of section 6.
The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each scan flip-flop
(``SDFHx*``) takes its scan input from the inverted output ``QN`` of the one before,
so a chain inverts at every stage and a chain of odd length inverts from end to end.
Chains 6, 11 and 12 also have a single inverter between their last flip-flop and
``scan_out[i]``, so they invert although their length is even. The routed netlist of
run 020 has 13,470 scan flip-flops in these chains, and the shift simulation of that
netlist (``make scan-shift``) found the lengths and polarities below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - flip-flops each
     - ``scan_out[i]`` against ``scan_in[i]``
   * - 0 and 8
     - 841
     - inverted
   * - 6, 11 and 12
     - 842
     - inverted
   * - the other 11
     - 842
     - true

9 Estimates and open points
===========================

The SRAM model is typical only. Every timing figure through an SRAM is therefore an
estimate, derated by 10% (Noakhali-SMR Specification, section 12), and so are the
SRAM power and the IR drop that rests on it. The port arcs do not pass through an
SRAM, but the minimum period that ``clk`` carries covers the SRAM paths too. The early clock-to-output
arcs hold the macro's early arrival without its derate, and the chip's early derate
applies to them.

The load check places a test abstract in the notch and routes chip nets past it,
but not the statistics block itself, whose abstract the project does not have. The
kit has no antenna rules, so the LEF gives no antenna areas.

10 Speed grade smr_1500
=======================

The 1.5 GHz grade ``smr_1500`` is the same macro with ``clk`` at 666.6 ps in the
functional mode (Noakhali-SMR Specification, section 18). Its outline, pins,
obstructions, supply pins, port budgets in ps, scan shift and reset are those of
sections 3 to 8, and its LEF is byte for byte that of ``smr``. ``make GRADE=smr_1500
views`` builds its views into ``build/smr_1500/views/`` under the same file names,
and ``make GRADE=smr_1500 copy-views`` commits the LEF and Liberty views under
``views/smr_1500/``. The figures in this section come from run 026, the grade's
whole sign-off run from a clean checkout, which passed (SIGNOFF PASS).

The grade's clock tree is built like that of ``smr``. Its insertion delays from
the ``clk`` pin are these (views of run 026, with a 20 ps transition at the pin for
the Liberty figures).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - SS
     - FF
   * - earliest sink, ``min_clock_tree_path``
     - 221.0 ps
     - 140.0 ps
   * - latest sink, ``max_clock_tree_path``
     - 281.4 ps
     - 185.6 ps
   * - mean arrival at the registers, the insertion delay to balance to
     - 256.8 ps
     - 166.8 ps
   * - reference register of the budgets, early and late arrival
     - 236.9 / 276.6 ps
     - 155.0 / 178.7 ps

Sign-off puts the mean arrival at 272.0 ps at SS, 210.3 ps at TT and 175.6 ps at
FF, 19 ps, 16 ps and 13 ps later than in ``smr``. ``clk`` carries a minimum period
of 654.2 ps at SS and 386.5 ps at FF.

The arc limits of section 6 hold with P = 666.6 ps and the reference arrivals
above. The worst arc of each group in the grade's views is the following, with
its limit (all in ps).

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - arc
     - ports
     - limit SS
     - worst SS
     - limit FF
     - worst FF
   * - input setup
     - ``s_axis_*``, ``rst_n``, ``scan_in``
     - 72.0
     - 33.1
     - 169.9
     - 7.0
   * - input setup
     - ``m_axis_tready``
     - -2.0
     - -45.7
     - 95.9
     - -33.0
   * - input hold
     - every input
     - 228.9
     - 224.2
     - 147.0
     - 140.1
   * - clock to output, late
     - ``s_axis_tready``, ``scan_out``
     - 585.5
     - 521.4
     - 503.6
     - 310.3
   * - clock to output, late
     - ``m_axis_*``
     - 511.5
     - 443.6
     - 429.6
     - 260.7
   * - clock to output, late
     - ``sts_busy``, ``err_*``
     - 548.5
     - 435.9
     - 466.6
     - 262.7
   * - clock to output, early
     - every output
     - 284.6 (least)
     - 373.6
     - 186.7 (least)
     - 225.4

The least margins are 4.7 ps for input hold at SS and 6.9 ps at FF (both
``s_axis_tdata[39]``), against 19.1 ps and 15.0 ps in ``smr``, so the chip's
input paths to the grade need their hold checked with care. The setup of
``m_axis_tready`` keeps 43.7 ps and that of ``s_axis_tvalid`` 38.8 ps at SS.
``make GRADE=smr_1500 abstract-check`` holds every arc of the grade's views to
these limits.

Sign-off's power check of the grade at TT, at the workload's activity, gives these
figures (run 026). The groups add up to the whole, and leakage is part of them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group
     - power
   * - whole macro
     - 219.6 mW
   * - 16 SRAM macros, an estimate with 1.11 mW added for each
     - 144.7 mW
   * - registers
     - 36.9 mW
   * - combinational logic
     - 22.0 mW
   * - clock tree and gates
     - 16.0 mW
   * - leakage, within the groups above
     - 2.2 mW

Every clock gate and clock buffer of the grade is moved onto an M5 strap, and the
grade's own static drop is 1.16% (8.1 mV) on VDD and 1.27% (8.9 mV) on VSS. The
grade is held to 2.25% of its own, so the chip keeps the same 0.75% (5.2 mV) for
its grid as with ``smr``.

In the grade's routed netlist chains 0 and 8 hold 841 flip-flops and invert from
end to end, and the other 14 hold 842 and do not (``make GRADE=smr_1500
scan-shift``).

11 Tasks of the integrator
==========================

The chip team must do the following.

1. Create the ``OVERLAP`` layer before reading ``views/smr/smr.lef`` (section 3), place
   the macro in R0 with its notch to the north-east, and put the statistics block in
   the notch.
2. Join the chip grid to the M8 and M9 straps, within 0.75% of drop to them on each
   rail.
3. Drive ``rst_n`` from a register on ``clk``, low for at least 2 cycles, with the
   clock running.
4. Balance the ``clk`` pin to the mean insertion delay of release 1.3, 191.6 ps at
   SS and 127.2 ps at FF, which release 1.3.2 keeps, or 197.2 ps and 130.6 ps for
   the grade ``smr_1500`` and its release 1.3.1 (sections 13, 14 and 16), not to
   release 1.2's.
5. Keep each port path within its budget, drive every input with at least the
   strength of a ``BUFx2_ASAP7_75t_L`` and buffer every output next to its pin to
   keep its load within 3 fF.
6. With ``smr``, ``smr_eco1``, ``smr_1500``, ``smr_1500_eco1``, ``smr_1500_eco2``,
   ``smr_l1`` or ``smr_l1_eco1``, send each strip without waiting for its output,
   because inside a strip a row leaves only as the next row arrives (Noakhali-SMR
   Interface, section 7). With ``smr_eco2`` or ``smr_eco3`` a source may wait
   (section 17).
7. Connect the 16 scan chains and ``scan_en``, allowing for the polarity of each
   chain, and time shift with the netlist, the SPEF and the shift SDC. Only the
   layouts of releases 1.3.4 and 1.4.1 meet the shift budget of ``scan_en``
   (section 18).
8. Time the chip with the Liberty views at SS and FF, with its own derates and
   uncertainty, or flat with the netlist, the SPEF and the integration SDC.
9. Let the GDS merge keep the 16 SRAM cells empty.

12 Release 1.2
==============

Release 1.2 keeps the outline, pins, obstructions, supply pins, port budgets, modes
and reset of both grades, and their LEF views are those of release 1.1. Its clock
tree is shallower: the root at the ``clk`` pin feeds the three region taps directly,
each clock gate drives the first level of its tree, and the tree cells are SLVT. The
16 SRAMs are clocked from an SRAM trunk at the pin, through the gates of their
buffer groups, so they lead their registers by about 70 ps at SS. The registers are
therefore clocked about 40 ps earlier than in release 1.1, and every arc of the
Liberty views moves with them. The chip must reload both views and balance ``clk``
to the new mean insertion delay. With release 1.1's balance, every input would lose
about 40 ps of setup, and the grade's ``m_axis_tready`` would fail.

The insertion delays from the ``clk`` pin are these (views of runs 031 and 032,
with a 20 ps transition at the pin for the Liberty figures).

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - figure
     - ``smr`` SS
     - ``smr`` FF
     - grade SS
     - grade FF
   * - earliest sink (an SRAM clock pin), ``min_clock_tree_path``
     - 105.0 ps
     - 74.8 ps
     - 103.2 ps
     - 73.0 ps
   * - latest sink (a register), ``max_clock_tree_path``
     - 221.4 ps
     - 147.8 ps
     - 223.3 ps
     - 148.8 ps
   * - mean arrival at the registers, the insertion delay to balance to
     - 197.5 ps
     - 131.8 ps
     - 199.5 ps
     - 132.3 ps
   * - reference register of the budgets, early and late arrival
     - 180.4 / 214.6 ps
     - 121.6 / 141.9 ps
     - 183.3 / 215.7 ps
     - 122.0 / 142.5 ps
   * - release 1.1, mean arrival
     - 236.7 ps
     - 153.4 ps
     - 256.8 ps
     - 166.8 ps

Sign-off, which drives ``clk`` from a ``BUFx2_ASAP7_75t_L``, puts the mean arrival of
``smr`` at 222.2 ps at SS, 171.9 ps at TT and 144.5 ps at FF (run 031), and that of the
grade at 224.8, 173.5 and 145.3 ps (run 032).

``make abstract-check`` holds every arc of both grades' new views to the port
budgets of section 6, with the budgets taken from the new reference arrivals. The
least margin of each kind of arc is the following (all in ps).

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 12 12 12

   * - arc
     - grade
     - margin SS
     - port
     - margin FF
     - port
   * - input setup
     - ``smr``
     - 34.9
     - ``m_axis_tready``
     - 165.8
     - ``m_axis_tready``
   * - input hold
     - ``smr``
     - 39.3
     - ``scan_in[4]``
     - 23.7
     - ``scan_in[6]``
   * - clock to output, late
     - ``smr``
     - 64.0
     - ``scan_out[14]``
     - 214.9
     - ``m_axis_tvalid``
   * - clock to output, early
     - ``smr``
     - 96.3
     - ``m_axis_tdata[6]``
     - 46.4
     - ``scan_out[0]``
   * - input setup
     - grade
     - 25.3
     - ``m_axis_tready``
     - 125.5
     - ``m_axis_tready``
   * - input hold
     - grade
     - 11.8
     - ``s_axis_tdata[37]``
     - 3.5
     - ``s_axis_tdata[37]``
   * - clock to output, late
     - grade
     - 75.3
     - ``m_axis_tdata[18]``
     - 165.6
     - ``m_axis_tvalid``
   * - clock to output, early
     - grade
     - 101.0
     - ``m_axis_tdata[6]``
     - 48.6
     - ``m_axis_tdata[6]``

The grade's ``m_axis_tready`` keeps 25.3 ps of setup at SS and ``s_axis_tvalid``
39.5 ps, at the new balance. Its least input hold margin, 3.5 ps at FF at
``s_axis_tdata[37]``, is thinner than release 1.1's 4.7 ps, so the chip's input
paths to the grade need their hold checked with care.

Sign-off's power check at TT, at the workload's activity, gives these figures. The
groups add up to the whole, and leakage is part of them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - group
     - ``smr`` (run 031)
     - ``smr_1500`` (run 032)
   * - whole macro
     - 195.6 mW
     - 217.6 mW
   * - 16 SRAM macros, an estimate with 1.0 or 1.11 mW added for each
     - 130.6 mW
     - 144.7 mW
   * - registers
     - 33.3 mW
     - 37.0 mW
   * - combinational logic
     - 18.2 mW
     - 20.7 mW
   * - clock tree and gates
     - 13.5 mW
     - 15.2 mW
   * - leakage, within the groups above
     - 2.2 mW
     - 2.2 mW

Every clock cell of both grades stands on an M5 strap, and the macro's own static
drop is 1.13% on VDD and 1.23% on VSS in ``smr`` and 1.27% on VDD and 1.38% on VSS in the grade, within
the 2.25% that leaves the chip 0.75% for its grid.

13 Release 1.3
==============

Release 1.3 adds spare cells to the base layers of both grades, so that a later fix
can be made on metal alone. The outline, pins, obstructions, supply pins, port
budgets, modes, constraints and reset stay, and the LEF views are byte for byte
those of release 1.2. The layout is placed and routed again around the spares, so
every Liberty figure, the netlist, the SPEF and the GDS change. The chip must reload
the views and balance ``clk`` to the new insertion delay below.

Each grade holds 64 spare islands of 15 cells and two tie cells, 1,088 cells in all
(Noakhali-SMR Specification, section 19). An island holds 2 ``SDFHx1``, 1 ``ICGx1``,
``INVx1`` and ``INVx2``, 2 ``BUFx2``, ``NAND2x1`` and ``NAND2x2``, ``NOR2x1`` and
``NOR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and the delay cell ``HB2xp67``, all
LVT, with its own ``TIEHIx1`` and ``TIELOx1``. The islands stand on a lattice of
about 21.7 by 17.1 um over the south arm and 21.7 by 14.6 um over the north-west
arm, so every register lies within 15 um of an island (12.8 um at most in both
grades). The first column stands 5.3 um inside the west edge, beside the west port
channel, and two islands of the first row beside the south one. The islands keep
out of the SRAM halos and the notch. Each cell is named
``spare_<island>_<kind>_<n>`` and keeps its name, place and master through every
stage. Every input is tied, NAND2 and OAI22 inputs high and the rest low, and every
output is open. The island's gate has its clock pin on the nearest free leaf of its
region's tree and its enables tied low, so it clocks the island's two flip-flops
and no edge passes. The spare flip-flops are on no scan chain: full scan covers the
13,470 functional registers, whose 16 chains keep 841 and 842 flip-flops.

A change uses a spare by a change list (``eco/``) of three operations on pins: it
frees the spare's inputs from their tie net, cuts the pins that the spare is to
drive from their net, and connects them again. Only the touched nets are routed
again, on M2 to M7, so the base layers, the placement and the LEF stay.

The insertion delays from the ``clk`` pin are these (views of the release 1.3
build, with a 20 ps transition at the pin for the Liberty figures).

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - figure
     - ``smr`` SS
     - ``smr`` FF
     - grade SS
     - grade FF
   * - earliest sink (an SRAM clock pin), ``min_clock_tree_path``
     - 104.7 ps
     - 74.4 ps
     - 104.7 ps
     - 74.2 ps
   * - latest sink (a register), ``max_clock_tree_path``
     - 217.0 ps
     - 143.0 ps
     - 219.9 ps
     - 145.9 ps
   * - mean arrival at the registers, the insertion delay to balance to
     - 191.6 ps
     - 127.2 ps
     - 197.2 ps
     - 130.6 ps
   * - release 1.2, mean arrival
     - 197.5 ps
     - 131.8 ps
     - 199.5 ps
     - 132.3 ps

``make abstract-check`` holds every arc of both grades' views to the port budgets
of section 6, at the new reference arrivals. The least margins are these (all in
ps).

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 12 12 12

   * - arc
     - grade
     - margin SS
     - port
     - margin FF
     - port
   * - input setup
     - ``smr``
     - 41.0
     - ``s_axis_tvalid``
     - 174.7
     - ``m_axis_tready``
   * - input hold
     - ``smr``
     - 28.3
     - ``s_axis_tdata[13]``
     - 8.8
     - ``s_axis_tdata[13]``
   * - clock to output, late
     - ``smr``
     - 101.2
     - ``m_axis_tvalid``
     - 219.9
     - ``m_axis_tvalid``
   * - clock to output, early
     - ``smr``
     - 105.8
     - ``scan_out[0]``
     - 47.9
     - ``scan_out[0]``
   * - input setup
     - grade
     - 26.4
     - ``m_axis_tready``
     - 129.0
     - ``m_axis_tready``
   * - input hold
     - grade
     - 28.1
     - ``s_axis_tdata[34]``
     - 11.3
     - ``s_axis_tdata[64]``
   * - clock to output, late
     - grade
     - 39.8
     - ``scan_out[7]``
     - 161.5
     - ``m_axis_tdata[26]``
   * - clock to output, early
     - grade
     - 105.4
     - ``m_axis_tlast``
     - 47.8
     - ``scan_out[0]``

The grade's three thin inputs of release 1.2 (``s_axis_tdata[37]``, ``[126]`` and
``[127]``) keep 41 ps or more of hold margin at FF in release 1.3, and no input of
the grade is under 10 ps. Its least, 11.32 ps at ``s_axis_tdata[64]``, is taken up
by release 1.3.1. ``smr``'s least input hold margin, 8.8 ps at FF at
``s_axis_tdata[13]``, is within budget but thin, so the
chip's input paths to release 1.3 of ``smr`` need their hold checked with care.
Release 1.3.2 (section 16) lifts it to 51.23 ps on metal.

14 Release 1.3.1
================

Release 1.3.1 is a metal-only change on the grade's release 1.3. It keeps the base
layers, the placement, the pins, the LEF, the SDC and the insertion delay of section
13. The input of least hold margin at FF, ``s_axis_tdata[64]`` with 11.32 ps, now
passes through the spare delay cell ``spare_18_delay_0``, 8 um from its port
buffer. No input of release 1.3 was under the 10 ps that the grade's inputs must
keep, so the change list took the least one. Three nets were routed again for it:
the port buffer's output, the delay cell's output and the island's tie-low net.
Sign-off counts a fourth rerouted net, a neighbour whose wire the router moved.

The chip reloads the grade's netlist, both SPEF files, both Liberty views and the
GDS (``views/smr_1500_eco1/`` and the build's views folder), and keeps the LEF, the
integration SDC files, which are byte for byte release 1.3's, and the balance of
``clk``: the mean arrival at the registers is 197.2 ps at SS and 130.6 ps at FF, as
in release 1.3. A release 1.3 SPEF with the release 1.3.1 netlist would
misannotate the changed input path. The input hold margins at FF change as
follows (views of the release 1.3 and 1.3.1 builds, in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - input
     - release 1.3
     - release 1.3.1
     - setup margin at SS, 1.3.1
   * - ``s_axis_tdata[64]``
     - 11.32
     - 58.70
     - 78.1 (194.8 in release 1.3)
   * - ``s_axis_tdata[30]``, the least of release 1.3.1
     - 11.44
     - 11.44
     - 194.7, unchanged


15 One-lane derivative smr_l1 (release 1.4)
===========================================

``smr_l1`` is ``smr`` at one lane behind a 128-bit cost stream and a 16-bit
label stream (Noakhali-SMR Specification, section 20, and Noakhali-SMR
Interface, section 11). It is a macro of its own, with its own module name,
views and layout, and a chip holds it in place of ``smr``. The figures of this
section come from run 041, the whole sign-off run of the release layout
(SIGNOFF PASS, 28 checks), unless a figure names another run.

15.1 Views
----------

``make GRADE=smr_l1 views`` builds every view into ``build/smr_l1/views/``
from the routed layout, and ``make GRADE=smr_l1 copy-views`` copies the text
views into ``views/smr_l1/``, where they are committed. Sign-off checks that
each committed file equals a fresh build (8 files, Liberty figures within
1%). Release 1.4 committed the GDS, the netlist and the SPEF as well. From
release 1.3.2 on they are built only, and their sums hold them (section 16).
The views are these.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - file
     - content
   * - GDS
     - ``smr_l1.gds``, built
     - the signed-off GDS with its time stamps set to zero, so that a rebuild
       equals it. The 8 SRAM macros are empty cells.
   * - LEF
     - ``smr_l1.lef``, committed
     - outline, pins, supply pins and obstructions
   * - Liberty
     - ``smr_l1_ss.lib``, ``smr_l1_ff.lib``, committed
     - timing at SS and FF, each written in a session of its own, as in
       section 2
   * - netlist
     - ``smr_l1.v``, built
     - the routed netlist with its 16 scan chains, without filler cells
   * - SPEF
     - ``smr_l1_ss.spef``, ``smr_l1_ff.spef``, built
     - one extraction under two names, as in section 2
   * - SDC
     - ``smr_l1_func_ss.sdc``, ``smr_l1_func_ff.sdc``,
       ``smr_l1_shift_ss.sdc``, ``smr_l1_shift_ff.sdc``, committed
     - the integration constraints of each mode and corner
   * - loop report
     - ``smr_l1_loops_ss.txt``, committed
     - worst setup slack and SLVT share of the two row-sweep loops at SS

15.2 Outline and pins
---------------------

The die is a rectangle of 120.744 um by 97.200 um (11,736.3 um²), a locked
limit of the derivative's sign-off. The LEF obstructs M1 to M7 over the whole
die, and M8 and M9 hold only the supply straps, ``VDD`` and ``VSS`` in the
pattern of section 4. Signal pins lie on the west edge (M4) and the south
edge (M5), with the positions of run 041 below. The focus-measure stage
abuts the west edge, and the blend path lies along the south edge. The north
and east edges carry no pin and need no neighbour.

.. list-table::
   :header-rows: 1
   :widths: 12 8 64 16

   * - edge
     - layer
     - pins, in order along the edge
     - count
   * - west
     - M4
     - ``s_axis_tdata[63:0]`` from y = 1.45 to 46.3 um; ``s_axis_tvalid``,
       ``s_axis_tuser``, ``s_axis_tlast`` and ``s_axis_tready`` from 47.10 to
       50.12 um; ``s_axis_tdata[127:64]`` from 50.94 to 95.77 um
     - 132
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` from x = 40.62 to
       56.8 um; ``rst_n`` at 57.37 um; ``clk`` at 60.40 um, below the centre of
       the die; ``m_axis_tdata[15:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``sts_busy``, ``err_cfg`` and ``err_row`` from 62.65
       to 74.08 um
     - 57
   * - north, east
     -
     - none
     - 0

``make GRADE=smr_l1 abstract-check`` loads the committed views in the frame of
the chip. Its layout step checks the outline, that every signal pin lies on
the west or south edge, and that no two pins touch. Its neighbour step abuts a
test block on the west edge and one on the south edge, each with M1 to M7
closed over it except a band of 2.16 um along the shared edge, and routes six
nets from each block to pins of its edge. On the views of run 041 the 12 nets
routed with 165 um of wire and no violation. A LEF with ``scan_out[3]`` moved
to the north edge, and one whose obstructions reach 1 um into the west block,
fail the check.

15.3 Clock
----------

The tree has 300 buffers and inverters and 40 clock gates over the four
quarters of the die (clock report, run 041). The insertion delays from the
``clk`` pin are these (views of run 041, 20 ps at the pin for the Liberty
figures).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - SS
     - FF
   * - earliest sink (an SRAM clock pin), ``min_clock_tree_path``
     - 98.0 ps
     - 69.2 ps
   * - latest sink (a register), ``max_clock_tree_path``
     - 181.4 ps
     - 122.1 ps
   * - mean arrival at the registers, the insertion delay to balance to
     - 160.7 ps
     - 106.6 ps
   * - reference register of the budgets, early and late arrival
     - 147.3 / 174.2 ps
     - 99.0 / 114.1 ps

The chip's tree treats the ``clk`` pin as a sink with the mean insertion delay,
160.7 ps at SS and 106.6 ps at FF, as in section 5. Sign-off, which drives
``clk`` from a ``BUFx2_ASAP7_75t_L``, puts the mean arrival at 182.4 ps at SS,
140.6 ps at TT and 117.6 ps at FF. Register skew at SS is 16.5 ps over all
registers. The ``clk`` pin has 5.27 fF at SS and 6.19 fF at FF.

15.4 Port budgets
-----------------

The port delays are those of section 6: 296 ps for ``s_axis_*``, ``rst_n``
and scan, 370 ps for ``m_axis_*`` and 333 ps for status and errors, each from
the mean clock arrival, with minimum delays of 0 and 2.0 ns in shift. The
limits of the Liberty arcs follow from the formulas of section 6 with the
reference register above. The worst arc of each group in the views of run 041
is this (ps).

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - arc
     - ports
     - limit SS
     - worst SS
     - limit FF
     - worst FF
   * - input setup
     - ``s_axis_*``, ``rst_n``, ``scan_in``
     - 248.6
     - 210.2
     - 308.6
     - 100.5
   * - input setup
     - ``m_axis_tready``
     - 174.6
     - 146.7
     - 234.6
     - 60.8
   * - input hold
     - every input
     - 139.3
     - 100.0
     - 91.0
     - 76.6
   * - clock to output, late
     - ``s_axis_tready``, ``scan_out``
     - 570.0
     - 434.5
     - 521.7
     - 245.2
   * - clock to output, late
     - ``m_axis_*``
     - 496.0
     - 340.5
     - 447.7
     - 201.1
   * - clock to output, late
     - ``sts_busy``, ``err_*``
     - 533.0
     - 283.8
     - 484.7
     - 170.6
   * - clock to output, early
     - every output
     - 182.2 (least)
     - 259.1
     - 122.1 (least)
     - 158.7

Every input keeps at least 10 ps and 1% of its arc of hold margin at FF. The
least is 14.33 ps (``s_axis_tdata[47]``, an arc of 76.64 ps), and the least
setup margin is 27.8 ps (``m_axis_tready`` at SS). Bits 15 to 12 of
``m_axis_tdata`` are zero and have no arc.

15.5 Power and drop
-------------------

Sign-off's power at TT on the workload is 97.8 mW, split by the project's
power budget (``make GRADE=smr_l1 power-budget``) as follows (run 041).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group
     - mW
   * - 8 SRAM macros, an estimate (56.3 from the typical-only view, 8.0 added
       by sign-off, 1.0 leakage)
     - 65.4
   * - registers, clock pins and data
     - 16.8
   * - clock buffers and gates
     - 6.7
   * - other logic, hold buffers and spares
     - 8.9
   * - whole macro
     - 97.8

The static drop inside the macro, with every M9 strap held at the supply, is
1.05% (7.3 mV) on VDD and 0.91% (6.4 mV) on VSS, within the 2.25% of section 7.
The chip grid must bring the supply to the straps within the remaining 0.75%
on each rail.

15.6 Scan and spares
--------------------

The 16 chains hold 6,841 scan flip-flops, 427 or 428 each. Chains 0, 2, 4, 6,
9, 11 and 13 (427 flip-flops) invert from ``scan_in[i]`` to ``scan_out[i]``, and
the other nine (428) do not (shift simulation of the run 041 netlist). Reset
and scan are otherwise as in section 8.

Thirty spare islands of 17 cells stand on a lattice of 6 columns by 5 rows,
510 cells in all: two scan flip-flops, a clock gate, two buffers, a delay
cell, two inverters, two NAND2 and two NOR2 cells, an AOI22, an OAI22, an XOR2
and tie-high and tie-low cells in each. Every register lies within 13.6 um of
an island. The islands are named ``spare_NN_*`` and are fixed and marked
don't-touch, ready for a metal-only change as in section 14.

15.7 Changes for a chip that held smr
-------------------------------------

A chip that held the two-lane macro changes the following when it takes
``smr_l1``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``smr``
     - ``smr_l1``
   * - module, views
     - ``smr``, ``views/smr/``
     - ``smr_l1``, ``views/smr_l1/``
   * - outline
     - L of 175.50 um, notch for the statistics block
     - rectangle 120.744 by 97.200 um, no notch
   * - cost stream ``s_axis_tdata``
     - 256 bits, 260 west pins
     - 128 bits, 132 west pins
   * - label stream ``m_axis_tdata``
     - 32 bits
     - 16 bits
   * - lanes in the configuration word
     - 01, 10 or 11
     - 01 only, others refused with ``err_cfg``
   * - SRAM macros
     - 16
     - 8
   * - mean insertion delay, SS / FF
     - section 13
     - 160.7 / 106.6 ps
   * - power at TT
     - section 13
     - 97.8 mW
   * - spare islands
     - 64
     - 30

The statistics block no longer has a notch to stand in, and the chip's
floorplan places it elsewhere. The port budgets, the reset and the scan ports
are unchanged, and so are the modes and their constraints.

16 Release 1.3.2
================

Release 1.3.2 is a metal-only change on ``smr``'s release 1.3, ``smr_eco1``. It
keeps the base layers, the placement, the pins, the LEF, which is byte for byte
release 1.3's, and the insertion delay of section 13 (mean arrival at the
registers 191.6 ps at SS and 127.2 ps at FF). The input of least hold margin at
FF, ``s_axis_tdata[13]`` with 8.81 ps, was the only input under 10 ps plus 1% of
its arc, and it now passes through the spare delay cell ``spare_03_delay_0`` of an
island beside the west port channel, 11.2 um from its port buffer. Three nets were
routed again: the port buffer's output, the delay cell's output and the island's
tie-low net.

The chip reloads the netlist, both SPEF files, both Liberty views and the GDS
(``views/smr_eco1/`` and the build's views folder). It keeps the LEF and the
balance of ``clk``. The integration SDC files of the change differ from release
1.3's by 0.01 ps in each port delay, because another register now stands nearest
the unchanged mean arrival. The chip can therefore keep release 1.3's SDC. A
release 1.3 SPEF with the release 1.3.2 netlist would misannotate the changed
input path. The input margins change as follows (views of the release 1.3 and
1.3.2 builds, in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - input
     - hold at FF, 1.3
     - hold at FF, 1.3.2
     - setup at SS, 1.3
     - setup at SS, 1.3.2
   * - ``s_axis_tdata[13]``
     - 8.81
     - 51.23
     - 249.69
     - 143.15
   * - ``scan_in[10]``, the least of release 1.3.2
     - 13.33
     - 13.34
     - 276.27
     - 276.28

16.1 Views of the released configurations
-----------------------------------------

Each released configuration commits its text views in ``views/GRADE/``: the LEF,
Liberty at SS and FF, the functional and scan shift SDC of both corners and the
loop report at SS. ``make GRADE=GRADE views`` builds these and the GDS (with its
time stamps set to zero), the netlist and the SPEF of both corners into
``build/GRADE/views/`` from the release commit, and ``make released-sums``
compares the built GDS, netlist and SPEF and the final DEF with the SHA-256 sums
in ``signoff/released_layouts.sha256``. The configurations are these.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 48

   * - configuration
     - release
     - committed views
     - built views
   * - ``smr``
     - 1.3
     - ``views/smr/``
     - ``smr.gds``, ``smr.v``, ``smr_ss.spef``, ``smr_ff.spef``
   * - ``smr_eco1``
     - 1.3.2
     - ``views/smr_eco1/``
     - as ``smr``
   * - ``smr_eco2``
     - 1.3.3
     - ``views/smr_eco2/``
     - as ``smr``
   * - ``smr_eco3``
     - 1.3.4
     - ``views/smr_eco3/``
     - as ``smr``
   * - ``smr_1500``
     - 1.3
     - ``views/smr_1500/``
     - as ``smr``
   * - ``smr_1500_eco1``
     - 1.3.1
     - ``views/smr_1500_eco1/``
     - as ``smr``
   * - ``smr_1500_eco2``
     - 1.3.4
     - ``views/smr_1500_eco2/``
     - as ``smr``
   * - ``smr_l1``
     - 1.4
     - ``views/smr_l1/``
     - ``smr_l1.gds``, ``smr_l1.v``, ``smr_l1_ss.spef``, ``smr_l1_ff.spef``
   * - ``smr_l1_eco1``
     - 1.4.1
     - ``views/smr_l1_eco1/``
     - as ``smr_l1``

The sums of the built views follow, as the sums file holds them. Release
1.3.2's run (runs 047 to 051) built every one of them equal, and release 1.3.3's
run (runs 053 to 058) built ``smr_eco2``, whose sums joined from it. The sums of
releases 1.3.4 and 1.4.1 are those of the work-tree build of commit 9125cdd, and
the clean CI of commit 791a47c built them equal. The two SPEF
files of a configuration are one extraction under two names (section 2), so they
share a sum.

.. code-block:: text

   9c787715a15ee1adc157d454a88dfe5b95632571f73ddff197e4c9cf9eda4507  build/smr/views/smr.gds
   8d6285db3ff2bcb5b53f90932c129a10d6f8dc5c333bd33f93648ba5e501d473  build/smr/views/smr.v
   119dab55731677df34a55d9e3ddbb34c1f79b7ed046debce32a6c3810dcb6b55  build/smr/views/smr_ss.spef
   119dab55731677df34a55d9e3ddbb34c1f79b7ed046debce32a6c3810dcb6b55  build/smr/views/smr_ff.spef
   f1b736049df1808e0de0066cb0bd1818e816db01543c2cd0902e41b7c1f8f312  build/smr_eco1/views/smr.gds
   0757d8df349a5f373d6f1c81e700b2ab52abd227133c61c56c19c5be6fccf851  build/smr_eco1/views/smr.v
   36b16fecc1d6dc2e67986fa28076c2221b1870fc680a16a36754296f5bf9a10f  build/smr_eco1/views/smr_ss.spef
   36b16fecc1d6dc2e67986fa28076c2221b1870fc680a16a36754296f5bf9a10f  build/smr_eco1/views/smr_ff.spef
   38033ebc5f75c3dd3b64fe50c6bb7f6a3c827742b1c05346ae1fc806a39bf2cd  build/smr_eco2/views/smr.gds
   a89d508cb9ac5a0191b4a03d0034d1c674f17c822f5e9eafe3ce99218119f283  build/smr_eco2/views/smr.v
   457a26c21c9506dfb4276e9d7f37795b0f8beb56b4a0f586e4e30d4701ba67dd  build/smr_eco2/views/smr_ss.spef
   457a26c21c9506dfb4276e9d7f37795b0f8beb56b4a0f586e4e30d4701ba67dd  build/smr_eco2/views/smr_ff.spef
   41b14a19c648bbc674ead53c27cf6deda6b1cf8fbf194bb1068ef7c472d40757  build/smr_1500/views/smr.gds
   317a12153c8ce6b23066add9b1560abb9959dbc8bf367a50d1efe7d22f1750fd  build/smr_1500/views/smr.v
   28f2eecceadcacc70e01892eac4efb97003a47bf3605338b89db3a3da02a8969  build/smr_1500/views/smr_ss.spef
   28f2eecceadcacc70e01892eac4efb97003a47bf3605338b89db3a3da02a8969  build/smr_1500/views/smr_ff.spef
   dcbd35d8f60b8655f1c670b26442796e11a9bd1c417144b5be9f4970af37f129  build/smr_1500_eco1/views/smr.gds
   c119fe22d8b4d82c31d5f1449129ba8653674186d3478be58a748e4d0afac85d  build/smr_1500_eco1/views/smr.v
   fbf6ffe35ecc874ee8059757d57c31b05d49dc2552a800435a880598ce8b6a19  build/smr_1500_eco1/views/smr_ss.spef
   fbf6ffe35ecc874ee8059757d57c31b05d49dc2552a800435a880598ce8b6a19  build/smr_1500_eco1/views/smr_ff.spef
   57c268c4a2aa4293cb4aa2db50d5729d9174a54be8699b69ae467b567db4002a  build/smr_l1/views/smr_l1.gds
   06bd9ecb40c6f85f00155566b6cad40de114f95f9fd4a088b7f3efb3955fe885  build/smr_l1/views/smr_l1.v
   9f5e00650c3ba44624c611a3bc17ee53e65550ea58e9717ae83656b03001a540  build/smr_l1/views/smr_l1_ss.spef
   9f5e00650c3ba44624c611a3bc17ee53e65550ea58e9717ae83656b03001a540  build/smr_l1/views/smr_l1_ff.spef
   9b7dcdff04bb8f900050b4e9e77c384d3c860ec997e892a2049738944386f193  build/smr_eco3/views/smr.gds
   5861d4fa252e05186914b42d99a0f85ded80ae1fa37655cc7737cc7ad65ec57d  build/smr_eco3/views/smr.v
   9b0463f5254b30c004633b5fa355160b874e34aa41f632355fe6d0debbc7f1df  build/smr_eco3/views/smr_ss.spef
   9b0463f5254b30c004633b5fa355160b874e34aa41f632355fe6d0debbc7f1df  build/smr_eco3/views/smr_ff.spef
   c7b54f748792174913b876c6d2f15a8ebeacf539454588778370aed85b93d0a6  build/smr_1500_eco2/views/smr.gds
   6ea72449686aafe9746e1c6ccc41addc4677df92a95c8624e059616c6e14fddd  build/smr_1500_eco2/views/smr.v
   b8939fddbf953b0894496c40abd2394e4c19d69a1c023b30bb920017cba1133c  build/smr_1500_eco2/views/smr_ss.spef
   b8939fddbf953b0894496c40abd2394e4c19d69a1c023b30bb920017cba1133c  build/smr_1500_eco2/views/smr_ff.spef
   b4da997debbe5f00b3f584bb99471b0544d1385ff7e26030c01f5fdef67d9ff2  build/smr_l1_eco1/views/smr_l1.gds
   6782590f0fad352f34f532d58202ee78be8146ad1e5381f477be9dbb89e3c7de  build/smr_l1_eco1/views/smr_l1.v
   690e96a20af4e5fb5dc8ed70b8982d1d6c2bcdfdd8698ea438f0285f2b503d8b  build/smr_l1_eco1/views/smr_l1_ss.spef
   690e96a20af4e5fb5dc8ed70b8982d1d6c2bcdfdd8698ea438f0285f2b503d8b  build/smr_l1_eco1/views/smr_l1_ff.spef

17 Release 1.3.3
================

Release 1.3.3 is a functional change on ``smr_eco1`` (release 1.3.2),
``smr_eco2``. Inside a strip, a row held by a pause of the source now leaves the
block on its own once the block has rested for 256 cycles (specification section
21, interface sections 7 and 8). A source may therefore send a strip row by row and
wait for each row's output before it sends the next. Such a source must count the
row's output beats up to ``m_axis_tlast``, because ``sts_busy`` stays high from the
flush until the strip's last row has left. A source whose rows start fewer than 392
cycles apart sees release 1.3.2's behaviour at every port and in every cycle.

The change needs nine flip-flops on an ungated clock, and the spare cells of
release 1.3 hold two such flip-flops, so the change adds 44 cells on fill sites and
the chip takes new base layers. No start cell moves, and the outline, pins, LEF and
clock tree stay. The nine flip-flops are new sinks on the leaf
``clknet_leaf_3_clknet_region_se``. The chip reloads the GDS, the netlist, both SPEF
files and both Liberty views (``views/smr_eco2/`` and the build's views folder),
and keeps the LEF and the balance of ``clk``. The mean arrival at the registers is
191.69 ps at SS and 127.25 ps at FF against release 1.3's 191.63 and 127.22 ps, so
the integration SDC files move each port delay by at most 0.08 ps at SS and 0.44 ps
at FF, and the chip can keep release 1.3's SDC. The least input hold margin at FF
stays at ``scan_in[10]``, 12.91 ps in the change's FF view, against a limit of
10 ps plus 1% of its arc (views of the work-tree build, run 052).

18 Releases 1.3.4 and 1.4.1
===========================

The shift SDC times ``scan_en`` as an input with 2.0 ns of maximum and 0 of minimum
delay from the mean clock arrival (section 6). The layouts of releases 1.3 to 1.4
were built in the functional mode, in which ``scan_en`` is constant, so their tree
has no buffer at the pin and leaves one or two SE pins on the port net itself. In
shift these pins miss hold at every corner, and in ``smr_l1`` so do 28 more on the
tree's first leaf net. A chip that holds one of these layouts may capture scan data
instead of functional data at the capture edge.

Releases 1.3.4 and 1.4.1 mend the tree on metal. ``smr_eco3`` is made on
``smr_eco2`` (release 1.3.3), ``smr_1500_eco2`` on ``smr_1500_eco1`` (release
1.3.1) and ``smr_l1_eco1`` on ``smr_l1`` (release 1.4). Each puts a spare
``BUFx2_ASAP7_75t_L`` and the spare delay cell ``HB2xp67_ASAP7_75t_L`` of the island
beside the ``scan_en`` pin (island 04 in both grades, island 02 in the derivative)
between the pin and the tree, and moves the SE pins that hung on the port net to
the leaf net of the flip-flops beside them. No cell is added, removed, moved or
resized, and five nets are routed again. The worst slack of the ``scan_en`` checks
in shift is the following (``make scan-enable`` in the sign-off runs 060 to 068, ps).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - configuration
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - ``smr``, ``smr_eco1``, ``smr_eco2``
     - -49.8
     - -35.6
     - 2,119.3
     - 2,465.4
   * - ``smr_1500``, ``smr_1500_eco1``
     - -45.9
     - -30.3
     - 2,045.7
     - 2,412.4
   * - ``smr_l1``
     - -41.9
     - -29.1
     - 2,049.0
     - 2,439.7
   * - ``smr_eco3``
     - 90.1
     - 48.4
     - 2,031.4
     - 2,410.5
   * - ``smr_1500_eco2``
     - 103.7
     - 57.2
     - 1,961.8
     - 2,367.1
   * - ``smr_l1_eco1``
     - 81.7
     - 39.0
     - 1,939.2
     - 2,382.9

The clock gates' test enables keep at least 168.9 ps of hold in every layout. The
chip reloads the netlist, both SPEF files, both Liberty views and the GDS of the
change (``views/GRADE/`` and the build's views folder) and keeps the LEF, which is
byte for byte the start's, and the balance of ``clk``. The integration SDC files of
``smr_eco3`` and ``smr_1500_eco2`` equal those of their starts. Those of
``smr_l1_eco1`` move each port delay by at most 0.30 ps at SS and 0.92 ps at FF,
because another register stands nearest a mean arrival that the new wires move by
0.13 ps at SS and 0.08 ps at FF. In the Liberty views the input capacitance of
``scan_en`` falls from 3.75 to 2.02 fF in ``smr_eco3`` and every arc moves by less
than 1 ps. ``smr_eco3`` keeps the function of
release 1.3.3, so a source may wait for a row's output (section 17).
