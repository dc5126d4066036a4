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

2 Views
=======

Make builds every view from a clean checkout of the project. The views are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the routed layout with the SRAM macros merged in
   * - LEF
     - the abstract, with the bounding box, pins, power pins and obstructions
       (section 3)
   * - Liberty SS
     - timing at 0.63 V and 100 C, for setup and hold
   * - Liberty FF
     - timing at 0.77 V and 0 C, for hold
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed layout, for flat timing of the chip
   * - SDC
     - the block's constraints in the functional and scan shift modes

The SRAM model is typical only. Every timing figure through an SRAM is therefore an
estimate, derated by 10% (Noakhali-SMR Specification, section 12). The routed layout
of the frozen RTL passed a whole sign-off run (run 006, SIGNOFF PASS), whose
figures stand in the run record.

3 Outline and layers
====================

The die is L-shaped, a square of side W without its north-east quarter. Its six
vertices, from the south-west corner counterclockwise, are (0, 0), (W, 0), (W, W/2),
(W/2, W/2), (W/2, W) and (0, W). W is 175.50 um, derived in Noakhali-SMR
Specification, section 14, so the notch is 87.75 um square.

The LEF gives the bounding box, W by W, because the tools cannot take the polygon.
Placement and routing blockages cover the notch on every layer. No cell, wire or pin
of the macro lies in the notch or on its two edges, so the chip floorplan may place
the statistics block there, overlapping the bounding box in the notch only.

Inside the L the macro uses M1 to M7 for signals and M8 and M9 for its power mesh.
No chip wire may cross the L on M1 to M9.

4 Pins
======

Signal pins lie on the west and south edges only. The edges carry these pins.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - edge
     - pins
     - count
   * - west
     - ``s_axis_tdata[255:128]`` (lane 1) on the upper half and
       ``s_axis_tdata[127:0]`` (lane 0) on the lower half, in label order, with
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid`` and
       ``s_axis_tready`` at the middle
     - 260
   * - south
     - ``clk``, 5W/12 from the west corner, below the centroid of the L.
       ``m_axis_*``, ``sts_busy``, ``err_cfg``, ``err_row``, ``rst_n``,
       ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` near the middle.
     - 73
   * - north, east, notch
     - none
     - 0

West pins lie on M4 and south pins on M5, each on a track of its layer, and their
exact positions are given in the LEF. The power pins ``VDD`` and ``VSS`` are the
straps of the M8 and M9 mesh over the L, 1.6 um wide at a pitch of 21.6 um.

5 Power
=======

The macro has one supply, nominally 0.7 V, timed at 0.63 V (SS) and 0.77 V (FF). By
sign-off's count each SRAM macro draws about 9 mW, 144 mW for the 16 (Noakhali-SMR
Specification, section 15). That count is for full rate. In the sign-off power
check of the routed layout at the workload's activity, the Liberty views at TT give
114 mW for the 16 macros, an estimate from the typical-only SRAM view, and 66 mW
for the logic. With the 1.0 mW that sign-off adds for each macro, the whole macro
draws about 196 mW (run 006: 196.1 mW, 130.6 mW of it in the SRAM macros).

Static IR drop inside the macro stays within 3% on each rail (run 006: 1.57%). The chip grid's own
drop to the M8 and M9 pins adds to it, so the chip's budget must leave that share to
the macro.

6 Clock, reset and scan
=======================

``clk`` runs at 1.35 GHz in the functional mode and at 200 MHz in scan shift. The
macro's clock tree starts at its pin. In the sign-off timing of the routed layout
the mean clock arrival at its registers is 237 ps at SS, 177 ps at TT and 144 ps at
FF. The clock report of the routed layout puts the earliest and latest arrivals at
SS at 208 ps and 282 ps, the latest at the SRAM clock pins. The port budgets
are counted from the mean clock arrival at the macro's registers, so the chip clock
must arrive at those registers together with the clock of the neighbouring blocks.
The budgets assume 22 ps of setup and 8 ps of hold uncertainty.

``rst_n`` is synchronous and active low, and the macro does not synchronize it. The
chip must drive it from a register on ``clk``, hold it low for at least its minimum
length (Noakhali-SMR Specification, section 11) and keep the clock running
meanwhile. While the logic is in reset neither stream accepts a transfer
(Noakhali-SMR Interface, section 9).

``scan_en`` is held at 0 in the functional mode and at 1 in shift, and it enables
every clock gate of the macro. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. Each chain inverts at every flip-flop, because the scan flip-flop
has only an inverted output. The routed layout's
13,470 flip-flops make chains 0 and 8 of 841 flip-flops, which invert, and the
other 14 chains of 842 flip-flops, which do not.

7 Port budgets
==============

Each budget is counted from the mean clock arrival at the macro's registers. An
input delay is the time that the chip's path may take to bring a signal to the pin,
and an output delay is the time that the chip's path, with its setup, may take from
the pin. The minimum delays are 0 in every case. A handshake signal takes the budget
of its own stream.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - mode
     - input delay
     - output delay
   * - ``s_axis_*``, ``rst_n``, ``scan_en`` and others not listed
     - func
     - 296 ps
     - 296 ps
   * - ``m_axis_*``
     - func
     - 370 ps
     - 370 ps
   * - ``sts_*``, ``err_*``
     - func
     -
     - 333 ps
   * - every port
     - shift
     - 2.0 ns (40%)
     - 2.0 ns (40%)

The macro is timed with every input driven by a ``BUFx2_ASAP7_75t_L`` and every
output loaded with 3 fF. Every input goes to a register and every output comes from
one, so no path runs through the macro from port to port.

8 Tasks of the integrator
=========================

The chip team must do the following.

1. Place the macro with its notch to the north-east, and the statistics block in the
   notch.
2. Connect the chip grid to the M8 and M9 power pins, and route no signal across the
   L.
3. Drive ``rst_n`` from a register on ``clk``, low for at least its minimum length,
   with the clock running.
4. Balance the chip clock to the macro's registers, using its insertion delay.
5. Keep each port path within its budget, drive every input with at least the
   strength of a ``BUFx2_ASAP7_75t_L`` and buffer every output next to its pin to
   keep its load within 3 fF.
6. Send each strip without waiting for its output, because inside a strip a row
   leaves only as the next row arrives (Noakhali-SMR Interface, section 7).
7. Connect the 16 scan chains and ``scan_en``, allowing for the polarity of each
   chain.
8. Time the chip flat with the macro's netlist and SPEF, or with its Liberty at SS
   and FF.
9. Load the LEF abstract into the chip floorplan and confirm that it loads, which
   completes the hand-over.
