Static drop of the 1.5 GHz grade
================================

The grade must keep its own static drop within 2.25% on each rail, so that
the chip keeps the 0.75% of the 3% limit that release 1.0 left it. Run 022,
the grade's first build, passed sign-off's 3% check on VSS only and missed
the grade's share on VDD. Sign-off's drop map put the worst cells at the end
of one row, y = 147.15 um, from x = 51 to 54.4 um, in the channel between
two of lane 1's SRAM columns, where the row stops at the halo of the column
to its east.

.. code-block:: text

   clkbuf_sram_g_lane_1__u_lane_g_forward_1__u_buffer_u_macro_wclk    54.0000  147.1500  23.54 mV
   FILLER_540_970                                                     53.5140  147.1500  23.27 mV
   clkbuf_0__014506_                                                  53.5140  147.1500  23.27 mV
   clkbuf_sram_g_lane_1__u_lane_g_forward_0__u_buffer_u_macro_wclk    52.0560  147.1500  18.31 mV

The core grid reaches the M1 and M2 rails through M5 straps 5.4 um apart, and
the last strap in that channel stands at x = 50.0 um, so the rail carries the
cells east of it over up to 4.8 um from one side. Lane 1's write-side clock
gate stands at its registers' centroid, which falls at that column's halo,
and its tree root (a BUFx24) and its SRAM clock buffers were legalized to the
row's end. Away from this channel the worst drop was 13.7 mV (1.95%), also at
clock cells (``clkbuf_2_3__f__014499_``, ``clkbuf_2_1__f_clknet_region_sw``).

Two fixes were tried, each judged by sign-off's power and IR-drop checks on
a whole flow run (runs 023 and 024).

1. Run 023 kept each clock gate and its SRAM clock buffers at least one
   strap pitch from a row end. In the 8.6 um channels between SRAM columns no
   place is that far from both ends, so the gate stayed and only the buffers
   moved to the channel's middle. The drop fell to 2.42% on VDD, now at the
   tree root ``clkbuf_0__014506_`` at the same row end, and was not kept.
2. Run 024 moves every clock gate and clock buffer but the hand-placed trunk
   onto the nearest M5 strap that crosses its own row, after the trees are
   built and before legalization (``move_clock_cells_onto_straps`` in
   ``flow/smr/clock.tcl``). A clock cell then draws its current at a via
   stack to the mesh, not through up to 5.4 um of rail. 594 of the 719 clock cells
   moved, each by at most half a strap pitch. It is kept, for the grade alone,
   so that the 1.35 GHz build stays as released.

The table compares the three runs. Sign-off gives the drop and the power, and
the flow's final stage the slack and overflow.

=========================================  ===============  ===============  ===============
Figure                                     Run 022          Run 023          Run 024
=========================================  ===============  ===============  ===============
Static IR drop, VDD                        3.36% (23.5 mV)  2.42% (17.0 mV)  1.16% (8.1 mV)
Static IR drop, VSS                        2.01% (14.1 mV)  2.02% (14.1 mV)  1.27% (8.9 mV)
Power at TT (mW)                           219.5            219.6            219.6
Setup slack, final stage, SS (ps)          +13.4            +16.6            +12.4
Hold slack, final stage, FF (ps)           +9.0             +9.9             +8.8
Overflow, first route / detailed start     24 / 6           n/r              26 / 18
=========================================  ===============  ===============  ===============

The worst drop of run 024 is 8.1 mV on VDD, at the read clock buffer of lane
0's ``g_down[0]`` SRAM (27.9, 14.9 um), and 8.9 mV on VSS, next to lane 1's
write gate. Both are now well within the grade's 2.25% and below release
1.0's 1.84% and 2.25%. The overflow moved with the placement of the clock
cells and was not traced further (n/r: not read).
