SRAM clock pins on the register tree
====================================

The clock pins ``rclk`` and ``wclk`` of the 16 SRAMs are taken off their
gate's net before the tree is built and put back after it. In the first
try each pin went onto the leaf net whose buffer lay nearest the macro's
origin. That net then reached the pin over a long wire, at a slew of 145 ps
at FF, and the macro was clocked 86 ps after the registers that feed it.

.. code-block:: text

   22   72.4   17.1   19.4  143.4 ^ clkbuf_leaf_4__014503_/Y (BUFx12f_ASAP7_75t_L)
               145.5   63.8  207.2 ^ g_lane[0].u_lane.g_down[2].u_buffer.u_macro/wclk

Hold repair then padded every SRAM input. Each pin now gets a BUFx8 of its
own, 3 um beside the pin, driven from the net above the leaf nearest the
pin, so that the macro sits at the level of the leaf cells.

The table compares the two.

======================  ============  ==============
Figure                  Leaf net      Own buffer
======================  ============  ==============
Hold buffers            9596          7149
Area (um2)              15526         15320
WNS at SS (ps)          +29.7         +30.9
Hold at FF (ps)         +9.8          +9.9
======================  ============  ==============

Most of the hold buffers left serve scan paths (SI pins) and register to
register paths, not the SRAMs. The macros are still the latest sinks
(about 280 ps at SS, against 200 to 210 for the earliest register), which
no check refused. Whether HB delay cells would cut the buffer count was not
tried.
