==========================
Noakhali-SMR Specification
==========================

1 Design
========

Noakhali-SMR regularizes the focus-stack selection map of the camera ISP. For every
pixel it takes 16 unsigned 8-bit focus costs, one for each frame of a burst, and
returns the label of least belief with an 8-bit margin over the next best label.
Beliefs come from semi-global min-sum message passing inside tiles of 128 columns.
Each tile row is swept forward and back, and a downward sweep carries messages from
row to row within a strip of rows.

The block is one ASAP7 hard macro, ``smr``, with one functional clock at 1.35 GHz,
16 two-port SRAM macros (``fakeregfile_128x64``) and about 78,000 placed cells. It
is implemented flat, as one level. The cell estimate lies well below the 110,000
synthesized cells that sign-off handles in one level, and one level keeps the
L-shaped floorplan, the clock tree and the power grid in one database.

The block processes ``LANES`` tiles in lockstep, and each lane takes one pixel a
cycle. Two lanes deliver two 128-pixel tile rows every 136 cycles. The ports, the
stream formats and the configuration word are specified in Noakhali-SMR Interface.

2 Parameters and formats
========================

The parameters and number formats are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - ``LANES``
     - 2, accepted 1 to 2 (the sizing parameter)
   * - labels
     - 16
   * - tile width
     - 128 columns
   * - cost C
     - 8 bits, unsigned
   * - step penalty P1, jump penalty P2
     - 8 bits each, unsigned
   * - message
     - 11 bits, modulo 2048
   * - normalized message N
     - 10 bits, unsigned
   * - belief B
     - 12 bits, unsigned, never wraps
   * - label, margin
     - 4 bits, 8 bits saturating

A message a is less than a message b when bit 10 of (a - b) mod 2048 is 1. This is
called a wrapped comparison. Section 4 shows that it always gives the true order.

3 Recursions
============

The forward sweep visits the columns of a tile row in ascending order (pixel
p = column). The backward sweep visits them in descending order (p = 127 - column).
Both use the same row recursion for pixel p and label d, with all sums modulo 2048::

   L(p,d) = C(p,d) + min( L(p-1,d),
                          L(p-1,d-1) + P1,
                          L(p-1,d+1) + P1,
                          m(p-3) + P2 )

   m(q)   = least element of L(q), by wrapped comparisons

Candidates that do not exist are left out. These are the labels -1 and 16, and the
jump term for p < 3. Pixel 0 of a sweep takes L = C. The jump term uses the minimum
from three pixels back because the 16-input minimum is two register stages deep
(section 13).

The downward recursion runs over the rows r of a strip, for column c and label d::

   Ld(r,c,d) = C(r,c,d) + min( Ld(r-1,c,d),
                               Ld(r-1,c,d-1) + P1,
                               Ld(r-1,c,d+1) + P1,
                               md(r-1,c) + P2 )

Here md(r-1,c) is the exact wrapped minimum of Ld(r-1,c). Row 0 of a strip takes
Ld = C.

Each message vector x (forward f, backward b, downward d) is normalized by its own
least element, N_x(d) = (L_x(d) - min_e L_x(e)) mod 2048. The belief is
B(d) = N_f(d) + N_b(d) + N_d(d). The label is the least B, ties going to the lower
label. The margin is min(255, B2 - B1), where B1 is the least B and B2 is the least
B over the other 15 labels, so two equal bests give a margin of 0.

4 Wrapped comparisons
=====================

A wrapped comparison gives the true order of two unwrapped values when their
difference a - b lies between -1024 and 1023. This section shows that every two
values that the design compares differ by at most 1020, over the full ranges of the
costs (0 to 255) and of P1 and P2 (0 to 255). By induction over the pixels, every
comparison then decides as it would on unwrapped integers, and every stored message
equals its unwrapped value modulo 2048. The proof therefore works on unwrapped
integers.

4.1 Notation
------------

For the row recursion, M(p) is the least element of L(p) and S(p) = max L(p) - M(p)
is its spread. A(p,d) is the selected candidate, so L(p,d) = C(p,d) + A(p,d), and
J(p) = M(p-3) + P2 is the jump candidate of pixel p (for p >= 3).

4.2 Steps of the proof
----------------------

The bound follows from seven steps.

a. Growth. M(p) <= M(p-1) + 255, because the label of M(p-1) keeps its own candidate
   and adds a cost of at most 255.

b. Fall. Every candidate of pixel p but J(p) is at least M(p-1), and costs are not
   negative. So M(p) >= M(p-1), or else p >= 3 and M(p) >= M(p-3) + P2.

c. Drop. M(p-1) - M(p) <= 510 - P2 and M(p-2) - M(p) <= 510 - P2. For the first,
   either M(p) >= M(p-1), or M(p) >= M(p-3) + P2 while (a) twice gives
   M(p-1) <= M(p-3) + 510. For the second, either M(p) >= M(p-3) + P2 and
   M(p-2) <= M(p-3) + 255, or M(p) >= M(p-1) and the first inequality at p-1
   applies. Both right-hand sides are at least 0, because P2 <= 255.

d. Jump height. J(p) - M(p-1) <= 510 for p >= 3, by the second inequality of (c) at
   p-1.

e. Spread. If J(p) <= M(p-1), every label selects a value equal to J(p), and A(p) is
   flat. Otherwise the least candidate is M(p-1), and A(p,d) is at most L(p-1,d) and
   at most J(p) where the jump term exists. So S(p) <= 255 + S(p-1) for p < 3 and
   S(p) <= 255 + min(S(p-1), 510) after, using (d). With S(0) <= 255 this gives
   S(1) <= 510 and S(p) <= 765 for every p.

f. Neighbours. For neighbouring labels d and e, L(p,e) - L(p,d) <= 765 - P1. L(p,e)
   is at most 255 + min(L(p-1,e), L(p-1,d) + P1, J(p)), and L(p,d) is at least
   A(p,d). If A(p,d) is its own L(p-1,d), the difference is at most 255 + P1. If it
   is L(p-1,e) + P1 or J(p), it is at most 255. If it is the far neighbour
   L(p-1,f) + P1, it is at most 255 - P1 + min(L(p-1,e), J(p)) - L(p-1,f), and the
   last two terms differ by at most 510 (by S(p-1) for p <= 2 and by (d) after).
   Because P1 <= 255, the largest case is 765 - P1. At p = 0 the difference is at
   most 255.

g. Envelope. max L(p-1) - M(p-3) <= 765 for p >= 3. At p = 3, L(2,e) is at most
   C(0,e) + 510, and C(0,e) <= M(0) + 255. For p >= 4, every L(p-1,e) is at most
   255 + M(p-4) + P2, and (c) gives M(p-4) - M(p-3) <= 510 - P2.

4.3 Bounds
----------

The pairs compared at pixel p, with candidates taken from pixel p-1, have these
differences a - b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - compared pair
     - a - b lies in
     - from step
   * - L(d) and K(d-1) or K(d+1)
     - -765 to 765 - 2 P1
     - f
   * - K(d-1) and K(d+1)
     - -765 to 765
     - e
   * - L(d), K(d-1) or K(d+1) and J
     - -510 to 765 + P1 - P2
     - d, g
   * - two elements in the minimum tree
     - -765 to 765
     - e

K(d) stands for L(p-1,d) + P1 and J for J(p). The downward sweep takes the exact
minimum of the row above, so its spread obeys Sd(r) <= 255 + min(Sd(r-1), P2), which
is at most 510. Its step comparisons then differ by at most Sd + P1 <= 765, its jump
comparisons lie between -P2 and Sd + P1 - P2, and its other pairs differ by at most
510. The belief unit compares elements of one vector only, so at most 765 apart.

Every wrapped comparison in the design therefore satisfies this bound::

   abs(a - b) <= 765 + max(0, P1 - P2) <= 1020

The reference model carries the exact values beside the wrapped ones, and at every
comparison it checks that they differ by less than 1024 and that the wrapped order
is the exact one. The bound is reached. With P1 = 255 and P2 = 0, let every cost be
255 but C(0,0) = 0. Then M(0) = 0, L(2,e) = 765 for e >= 1, and at pixel 3 label 2
compares K(1) = 1020 with J = 0.

Earlier searches over extreme inputs found the largest compared difference to be
1020 - P2 with P1 = 255, so 1020 at P2 = 0 at pixel 3, and the largest spread to be
765. The derivation gives the same figures, since 765 + max(0, 255 - P2) is
1020 - P2, and extends them to every P1. The normalized messages are at most 765
(forward and backward) and 510 (downward), so they fit 10 bits, and B <= 2040 fits
12 bits.

5 Configuration
===============

A configuration packet is a single beat on the input stream. It carries P1, P2, the
rows per strip and the lanes enabled. Its bit layout and the rules that make it
legal are given in Noakhali-SMR Interface, section 3.

A legal beat is queued in stream order. It becomes the pending configuration when it
reaches the head of the input queue, and the active configuration is loaded from the
pending one when the first row of a strip starts. A legal beat therefore takes
effect at the first strip whose first row follows it in the stream. An illegal beat
is dropped, ``err_cfg`` pulses, and the pending configuration is unchanged. Each row
period stores the configuration of its row (P1, P2, lanes enabled, first-row flag,
parity), and the return sweep of a row uses that stored copy, so every row is
finished with its own strip's configuration.

Both the pending and the active configuration take these values at reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - reset value
   * - P1
     - 8
   * - P2
     - 32
   * - rows per strip
     - 1
   * - lanes enabled
     - every lane of ``LANES`` (2'b11 for 2, 2'b01 for 1)

6 Units
=======

The top ``smr`` holds the common units and ``LANES`` copies of ``smr_lane``. Each
module stands in a file of its own, and the units are these.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - unit
     - module
     - copies
     - function
   * - input slice
     - ``smr_input``
     - 1
     - input queue of two entries, configuration decoder, row length rules
   * - sequencer
     - ``smr_sequencer``
     - 1
     - row periods, strip count, addresses, step enable, gate enables
   * - forward engine
     - ``smr_row_sweep``
     - 1 a lane
     - single-cycle loop, ascending columns
   * - backward engine
     - ``smr_row_sweep``
     - 1 a lane
     - single-cycle loop, descending columns
   * - downward engine
     - ``smr_down_sweep``
     - 1 a lane
     - pipelined, row to row
   * - belief unit
     - ``smr_belief``
     - 1 a lane
     - normalization, three-way sum, label and margin, seven stages
   * - output slice
     - ``smr_output``
     - 1
     - output FIFO of four entries, lane packing, ``m_axis_tlast``
   * - buffer
     - ``smr_buffer``
     - 8 a lane
     - wrapper of ``fakeregfile_128x64``
   * - clock gate
     - ``smr_clock_gate``
     - 7 a lane
     - wrapper of ``ICGx1_ASAP7_75t_L``
   * - reset
     - ``smr_reset``
     - 1
     - reset input register and distribution

The input queue of two entries holds columns and configuration entries in stream
order, which lets ``s_axis_tready`` come from a flip-flop at full rate. Rows of
wrong length are completed or cut to 128 columns inside the input slice, as
Noakhali-SMR Interface, section 5 specifies, so the datapath always sees rows of
exactly 128 columns.

7 Row periods
=============

Work is done in row periods of 136 steps, s = 0 to 135. A step is a cycle in which
every stepped stage advances and its clock gate is open. A period may have a forward
row (F) and may have a return row (R), and R is always the row that was F in the
previous period.

In F, column s of the row leaves the input queue for the lanes' input registers at
steps 0 to 127. In R, column 127 - s of the previous row is read from the buffers at
steps 0 to 127, and the backward engine, the downward engine and the belief unit
process it. Steps 128 to 135 take no input and read nothing.

The sequencer chooses the period at s = 0 by these rules, in order.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - condition at s = 0
     - period
     - starts when
   * - previous period had F, and its row was the last of its strip
     - R only
     - at once, without input
   * - previous period had F inside a strip
     - F and R
     - a column is at the head of the input queue
   * - otherwise
     - F only, first row of a new strip
     - a column is at the head of the input queue

Configuration entries at the head of the queue are consumed into the pending
configuration while the sequencer waits. An F-only period loads the active
configuration as it starts. With no column the sequencer rests at s = 0.

A new strip's first row never shares a period with the previous strip's last return
sweep, so each strip costs one extra period. A strip of n rows takes n + 1 periods
plus the pipeline latency when the input is always valid and ``m_axis_tready`` is
always high. Inside a strip one output row leaves every 136 cycles. The sustained
workload prints this as ``FIGURE row_cycles``, the mean spacing of the first beats
of successive output rows inside one strip.

7.1 Turnaround
--------------

The eight turnaround steps let every gated path of a period finish inside that
period. The last events of a period fall on these step edges (section 10).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - event for the last column (step 127)
     - step edge
   * - forward engine output register
     - 130
   * - forward write reaches the cost and forward-message macros
     - 132
   * - backward and downward output registers
     - 132
   * - downward write reaches the downward-message macro
     - 134
   * - first read of the next period reaches a macro (T + 1, T = 136)
     - 137

Two needs follow for a period of T steps. The next period reads first the address
that the forward engine wrote last (column 127 of the row just written), so its read
at edge T + 1 must follow the write at edge 132, and T must be at least 132. Every
gated path must also reach its macro while its own gate is open, because the next
period may close it. An R-only period closes the forward gates and an F-only period
closes the return gates. The downward write at edge 134 then needs 135 steps, that
is 7 turnaround steps. The period has 8, so step 135 is spare. The belief unit is
not bound by the period, because it also advances on drain cycles (section 8).

8 Step and stall rules
======================

The step of cycle t+1 is decided in cycle t from registered state only. It is taken
when all of these hold.

1. If the period has F and s(t+1) < 128, the input queue holds a column at t+1,
   counting the pop of cycle t (entries(t) - pop(t) >= 1).
2. Output room holds, occupancy(t) + adv(t) + 1 <= 4, where adv is the belief
   advance below.
3. At s = 0, the period rules of section 7 allow the start.

The belief unit and its tag line advance on adv = step or drain. A drain is a cycle
without a step in which the tag line holds a valid beat and output room holds by the
same rule. The belief unit samples its inputs at every advance, but only a step edge
that carries a return column makes the entering tag valid. Drains let the last beats
of a row leave when the input stops.

The output FIFO has four entries and is pushed only on advances that carry a valid
tag. Because the advance of cycle t+1 is fixed in cycle t, a beat refused in cycle t
cannot stop the push at edge t+1. The room rule therefore counts the push of edge t
(adv(t)) and that of edge t+1 (the 1), so no push finds the FIFO full. With
``m_axis_tready`` high the FIFO holds one beat, so three entries keep full rate. The
fourth entry lets a single refused cycle pass without stopping the steps.

9 Buffers
=========

Each lane has eight buffers, two for costs, three for forward messages and three for
downward messages. At two lanes these are the 16 macros of the block, in these
groups.

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - group
     - macros a lane
     - word
     - address
   * - cost
     - 2 (labels 0-7, 8-15), 64 live bits each
     - C, 128 bits
     - serpentine
   * - forward message
     - 3 (64, 64, 48 live bits)
     - L_f, 176 bits, label l at [11l+10:11l]
     - serpentine
   * - downward message
     - 3 (64, 64, 48 live bits)
     - L_d, 176 bits
     - column, in place

A serpentine parity bit toggles at the start of every F period, across strips and
idle time, and is reset to 0. A row written with parity q puts column c at address c
when q = 0 and at 127 - c when q = 1, and its return sweep reads with the same
parity, stored with the row. At step s the forward engine of row x+1 then writes the
address that the return sweep of row x read at step s, whatever the strip length.
The downward buffer is addressed by column and is read and rewritten in place during
R. Row 0 of a strip reads it too, but takes Ld = C and ignores the data.

The wrapper ``smr_buffer`` registers the write request (enable, address, live data)
on the write clock and the read request and read data on the read clock, all beside
the macro. It ties ``wmask_in`` high and the unused data bits low and leaves unused
read data open, so at most 80 inputs of a macro are registered. A write request
sampled at edge k writes the macro at edge k+1. A read request sampled at edge k
reads the macro at edge k+1 and loads the read data register at edge k+2. The
project's own two-port model of the macro writes each bit whose mask is 1, reads on
the read clock when ``ren_in`` is high and otherwise holds its read data.

No cycle reads and writes one address of a macro. In an F and R period the forward
write of an address reaches the macro four step edges after its read, and in the
downward buffer a read and the write in the same cycle are six columns apart. In
simulation the wrapper asserts this, and a shadow tag array (row, column, lane)
written with every word is compared on every read with the tag that the reader
expects. Synthesis removes both, since only assertions read them.

10 Pipelines
============

Edges are counted in steps, and edge s+k is the k-th step edge after step s. The
forward path of column s takes these edges.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - forward stage
     - edge
   * - lane input register F1, the same single register in both lanes
     - s
   * - row sweep stage A (C, C + P1, start flag)
     - s+1
   * - row sweep loop registers L and K
     - s+2
   * - row sweep output register (message and cost)
     - s+3
   * - write request registered in the cost and forward-message wrappers
     - s+4
   * - macro write
     - s+5

The return path of read step s, column 127 - s, takes these edges.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - return stage
     - edge
   * - read request registered in all three wrapper groups
     - s
   * - macro read
     - s+1
   * - read data registers
     - s+2
   * - backward and downward engines sample their inputs
     - s+3
   * - backward and downward output registers, forward message delayed to match
     - s+5
   * - downward write request registered, belief stage 1 (an advance edge)
     - s+6
   * - downward macro write
     - s+7

The forward message read data pass three delay registers (edges s+3 to s+5) so that
all three messages reach the belief unit together. The belief unit has seven stages,
so without drain edges its result is valid after edge s+12 and is pushed at the next
advance edge. Both lanes have exactly one input register, so one address and one
write enable serve both halves of every word.

11 Reset
========

Reset is synchronous and active low on ``rst_n``. The input register of
``smr_reset`` samples ``rst_n``, and a distribution register drives the active-high
internal reset to every unit. When ``rst_n`` is first sampled low at edge k, the
input register is high after edge k and the internal reset after edge k+1, so every
register is reset from edge k+2 on. The release takes the same two edges. The port
handshake registers (``s_axis_tready``, ``m_axis_tvalid``) are cleared from the
first stage until the internal reset falls, so neither port accepts a transfer while
the logic behind it is in reset.

Every clock gate is enabled while the internal reset is high, so every register
behind a gate sees the reset. Control registers are reset. Wide datapath registers
and the macros are not, because no result depends on them before valid data reaches
them. The downward read of row 0 returns old data, which the downward engine ignores
(Ld = C).

``rst_n`` must be held low for at least 2 cycles. A synchronous reset needs one edge
at every register, and the gates pass that edge because they open on the reset
itself, so one cycle would be enough. The second cycle is margin, and the bench
tests resets of exactly 2 cycles. The reset values at the ports are given in
Noakhali-SMR Interface, section 9.

12 Clocks and clock gates
=========================

The block has one clock, ``clk``. In the functional mode it runs at 1.35 GHz (740.7
ps) with ``scan_en`` held at 0. In the scan shift mode it runs at 200 MHz.
``scan_en`` is high while the chains shift and falls before the capture edge, so it
is timed in that mode as an input with 40% of the period, as every port is. Setup
is timed at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), with 22 ps of setup and 8 ps of hold uncertainty and a 5% derate. The SRAM
view is typical only, so its arcs take a 10% derate (218 ps clock to output, 50 ps
setup and hold), and figures that rest on it are estimates.

Each lane has seven clock gates, 14 in all, synthesized as ``ICGx1_ASAP7_75t_L``,
each with its enable ORed with the internal reset and its test enable on ``scan_en``. The
enables are registered a cycle ahead, like the step, so every enable pin sees a
flip-flop output ORed with the reset. The gates and the registers they clock are
these.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - gate
     - enable
     - clocks
   * - forward
     - ``step & F & lanes_f[l]``
     - lane input register F1, forward engine
   * - buffer_write
     - ``step & F & lanes_f[l]``
     - write side of the cost and forward-message wrappers and macros
   * - buffer_read
     - ``step & R & lanes_r[l]``
     - read side of those wrappers and macros, forward message delay registers
   * - backward
     - ``step & R & lanes_r[l]``
     - backward engine
   * - down
     - ``step & R & lanes_r[l]``
     - downward engine
   * - down_buffer
     - ``step & R & lanes_r[l]``
     - both sides of the downward-message wrappers and macros
   * - belief
     - ``adv & lanes_b[l]``
     - belief unit

Here lanes_f and lanes_r are the lanes enabled of the strips of the F and R rows,
and lanes_b those of the beat in the belief unit, which travel in its tag line. A
stalled step freezes the loops and the macros' read data without any hold
multiplexer.

The clock enters a trunk before any tree. A BUFx24 root beside the pin drives three
branches, one to each quarter: lane 1 in the north-west, lane 0 in the south-east,
and the downward engines and common units in the south-west. Each branch ends in a
region tap on the centroid of its quarter's registers, counted through their gates,
except the north-west one. Its centroid lies 163 um from the root, so its tap stands
120 um along the way and drives its tree over the rest, which saves a repeater's
stage. Each gate stands at the centroid of its own registers and is sized to
``ICGx8DC``, because it drives the first level of its tree itself, in place of a
root buffer of the tree builder's. The tree builder builds the trees behind the
gates first and then one tree below each region tap, which balances the gated
registers against the rest of their quarter, and the region tap drives that tree's
first level itself. The tree cells are SLVT. A quarter whose mean arrival comes
early at SS is delayed by a short chain of buffers beside its region tap. The chain
changes the root's load and with it the other quarters' arrival, so the chains are
chosen again in rounds against the latest quarter's new mean.

Every clock cell stands on the nearest VDD strap on M5 of its own row, placed there
when the flow makes it and, for the tree builder's cells, as soon as each tree is
built. A clock cell switches every cycle and draws more current than any other
standard cell, and between two straps up to 5.4 um of M1 and M2 rail would carry
it, fed from one side only where the row ends at an SRAM halo.

The SRAM write pins need 50 ps of hold, and with 8 ps of uncertainty, a clock to
output and inverter of about 55 ps at FF and a 10 ps margin the SRAM clock must
lead the registers that write them by about 48 ps at FF. The paths into and out of
the SRAMs keep about 280 ps of write setup and 430 ps of read setup at SS, and 100
ps of read hold at FF. The macros stay behind their buffer group's gate, since a
free clock would add about 7 mW. The gates of the three buffer groups of each lane
(buffer_write, buffer_read, down_buffer) therefore each get a copy with the same
enable. The copy takes the gate's registers and place, and the gate itself clocks
the SRAM pins from the centroid of those pins, through one BUFx12f for each pin.
These six gates hang on an SRAM trunk: a second BUFx24 beside the root, fed from
the pin, with a BUFx16f repeater halfway to lane 1's two gates. The SRAMs then
lead their registers by about 70 ps at SS. At FF the lead is smaller, because
their clock path is mostly wire, and lane 1's SRAMs lead by about 20 ps only, so
most of their write pins still need a hold buffer.

On the routed database the ECO stage sizes each gate whose registers arrive more
than 3 ps early against the mean of all gated registers down to a weaker or LVT
gate, whichever brings its mean nearest. A delay cell would add 25 ps or more.

13 Row-sweep loop
=================

The four row-sweep loops, two a lane, set the clock. Each pixel's message vector is
formed from the previous one in one cycle, and no pipeline register may enter the
loop.

Each label d holds two registers, L(d) and K(d) = L(d) + P1. The jump term
J = m(p-3) + P2 comes from the second stage of a two-stage 16-input minimum tree, in
four copies, one for each group of four labels. Every comparison then has two
register operands: L(d) with K(d-1), L(d) with K(d+1), L(d) with J, K(d-1) with
K(d+1), K(d-1) with J, and K(d+1) with J. The wrapped comparison is the sign bit of
an 11-bit difference, formed by a prefix carry tree (Something is adding up, section
Kogge-Stone network). A third operand would need a carry-save stage before it
(Something is adding up, section Carry-save adders). A first estimate from the SS
tables put that form 63 ps over the period at LVT on the jump path.

In parallel with the comparisons, the sums C + L(d), C + K(d-1), C + K(d+1) and
C + J form the next L, and the same candidates plus the registered C + P1 form the
next K. A one-hot AND-OR then selects one sum, so no adder follows the selection
(Re: P64 Math, section Carry Select adder). Where two candidates are equal both may
be selected, which is harmless because their sums are equal. Pixel 0 takes L = C and
K = C + P1, and the jump term is left out until three pixels of the sweep have been
produced.

The budget of a loop path at SS is derived below. The launching scan flip-flop
drives the loads of a label register, about twelve inputs or 11.5 fF with wire, and
sees a 40 ps clock slew. The 5% derate is taken on the clock to output and the
logic.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (ps)
     - SDFHx2
     - SDFHx4
   * - clock period
     - 740.7
     - 740.7
   * - setup uncertainty
     - -22.0
     - -22.0
   * - setup time of D
     - -23
     - -24
   * - left for the derated path
     - 695.7
     - 694.7
   * - after the 5% derate
     - 662.6
     - 661.6
   * - clock to QN
     - -106
     - -76
   * - logic and wire
     - 557
     - 586

Every other unit is pipelined to stages of at most about 450 ps of logic. The SRAM
read data is registered beside the macro, and every macro input is driven from a
flip-flop beside it, with room for hold buffers.

14 Floorplan
============

The outline is a square of side W with its north-east quarter removed for the ISP
statistics block. The core is the die less a margin of 1.08 um on every edge, the
notch's included, so the L core has an area of (W - 2.16 um)² - (W/2)². The core
area is the standard-cell and macro area over a utilization of 0.63, W is rounded to
whole pairs of rows (0.54 um), and the outline is fixed at RTL freeze. The main
sizes follow.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - macro area, 16 x 8.36 um x 33.6 um
     - 4,494 um²
   * - standard-cell area A_cell, flip-flops counted as scan flip-flops
     - 9,606.7 um² (8,624.7 um² as synthesized)
   * - core area A = (A_cell + 4,494 um²) / 0.63
     - 22,382.5 um²
   * - die side W, from (W - 2.16 um)² - (W/2)² = A
     - 175.64 um, rounded to 175.50 um
   * - L core area at W = 175.50 um, and its utilization
     - 22,346.7 um², 0.631

The south-east quarter must hold a column of two upright macros with a 4.32 um gap
between them, 71.5 um, inside its core height of W/2 - 2.16 um. W must therefore be
at least 147.4 um, which holds when A_cell is at least about 5,400 um². The
synthesis of the routed layout (57,354 cells, 13,470 of them flip-flops) meets this
with a margin of 28 um.

The die outline is a six-vertex polygon. No pin, cell or wire lies in the notch or
on its two edges. Where a tool cannot take the polygon, the bounding box with
placement and routing blockages over the notch on every layer stands in. Signals use
M1 to M7, and M8 and M9 carry power.

The quarters hold these units.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - north-west
     - lane 1 forward and backward engines, belief unit, cost and forward-message
       buffers
   * - south-east
     - lane 0, the same
   * - south-west
     - both downward engines and their six buffers, input slice and sequencer at
       the west edge, output slice at the south edge, reset

The south-west quarter meets both lane quarters, so each downward engine sits
between its lane's cost buffers and belief unit. Lane 1's costs enter on the upper
half of the west edge and lane 0's on the lower half, in label order. Each lane's
costs pass exactly one register, its input register F1, on the way to its engine,
and lane 0's is placed on its way east. The input handshake sits at the middle of
the west edge. The output, status, error and scan pins lie on the south edge near
its middle.

The clock pin lies on the south edge below the centroid of the L. The three quarters
have their centres at (W/4, W/4), (W/4, 3W/4) and (3W/4, W/4), so the centroid is at
(5W/12, 5W/12), and the pin sits 5W/12 from the west corner.

The macro is 8.36 um wide and 33.6 um tall, with all 210 signal pins on its west
edge on M4. Its obstruction covers M1 to M4 only, so wires can leave over it on M5
to M7. The pins must face east or west, so the macros stand upright in R0 or MY. A
lane's five macros stand in columns of at most two (2, 2 and 1, three macro widths
or 25.1 um, plus the pin channels) against an outer vertical edge of its quarter,
with the pins towards the lane's logic. Lane 1 stands against the west edge of the
notch and lane 0 against the east edge of the die, both in R0. The six downward
buffers stand in three columns of two near the inner corner of the south-west
quarter, with the pins towards the downward engines. The region boundaries and macro
sites are then adjusted from the first placement's density and congestion maps so
that the regions reach about the same utilization.

15 Power grid
=============

The grid runs M1 rails, M5 straps over every macro onto its M4 supply pins, and an
M8 and M9 mesh that also carries the block's power pins. Over the macros, M6 keeps
the core's pitch of 5.4 um, because it is the only horizontal signal layer across a
macro, and M7 is twice as dense as in the core. Static IR drop must stay
within 3% of the supply on each rail at the workload's activity.

The grid over each macro is sized for about 9 mW. The macro's Liberty charges 1.345
pJ on each edge of ``rclk`` and ``wclk``, and four edges a cycle at 1.35 GHz give
7.3 mW. Its data and address pins (0.013 pJ a transition) add about 0.7 mW at one
transition every other cycle, so the Liberty accounts for about 8 mW at full rate.
Sign-off adds the specification's 1.0 mW for each macro on top of the Liberty's
figure. The 16 macros thus draw about 144 mW at full rate. At the workload's
activity, the sign-off power check of the routed layout at TT gives 114 mW for the
macros by their typical-only Liberty, an estimate, and 66 mW for the logic.

16 Scan and threshold voltages
==============================

The design has 16 scan chains whose lengths differ by at most one flip-flop. They
are stitched along one serpentine order by location over the whole block and cut
into 16 equal parts, so few chains cross a region boundary. The macros are not in
the chains. Every clock gate's test enable is ``scan_en``, so every clock runs in
shift. The ASAP7 scan flip-flop has only an inverted output, so a chain inverts at
each flip-flop, and the shift simulation allows for it. The synthesis of the routed
layout has 13,470 flip-flops, so chains 0 and 8 hold 841 and the other 14 hold
842.

Full scan covers the functional registers. From release 1.3 the 128 spare
flip-flops of section 19 are left out by name (``spare_*``) of the scan swap,
stitching and reordering, and of the floorplan, shift and capture checks. These
checks hold that no spare is on a chain and that the chains keep the lengths
above.

LVT cells are used freely. SLVT cells are at most 25% of all cells. From release
1.2 their count may not exceed release 1.1's, 6,797 in ``smr`` and 11,131 in the
grade, since a share would rise from removed hold buffers alone. The loops get SLVT
first, and the per-loop timing report gives each loop's worst slack and SLVT share
at SS. The ECO stage returns SLVT cells to LVT where the setup slack keeps 15 ps on
its own extraction.

A capture cycle is simulated on each final netlist besides the shift: 64 random
patterns are loaded through all chains, one functional cycle is applied with the
inputs held, and each unloaded chain is compared with the response computed from
the netlist's cell functions, clock gates and SRAM read data for the loaded state.

17 Verification
===============

The self-checking top-level testbench compares every output beat with the reference
model, counts the ``err_cfg`` and ``err_row`` pulses, and runs the cases below. Each
run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - workload
     - a long strip with the input always valid and ``m_axis_tready`` high. It
       prints ``FIGURE row_cycles`` and gives the activity for power.
   * - strips
     - strips of 1, 3 and 4095 rows back to back, with the buffer tag checks
   * - stalls
     - random refusals on ``m_axis_tready`` and gaps in ``s_axis_tvalid``, no beat
       lost or repeated
   * - lanes
     - lanes enabled 11, 01, 10 and 11 in turn, at 1 and 2 rows per strip
   * - lane_costs
     - different cost patterns in the two lanes
   * - row_length
     - short and long rows inside a strip and as its last row, lengths 1 to 200,
       configuration beats inside a row and while a long row is dropped
   * - config
     - configuration beats between rows, with illegal fields, back to back, over
       idle time and during a strip's last return sweep
   * - pause
     - a completed strip whose last row must leave while the next strip's first
       beat waits, the beat arriving from 0 to 150 cycles after the strip
   * - extremes
     - penalties of 0, 1, 128 and 255 with extreme cost patterns. It fails unless
       the largest compared difference reaches 1020.
   * - reset
     - resets of the minimum length with a beat offered as each ends, in
       mid-traffic, during a stall and while a long row is dropped, and a longer
       reset
   * - random
     - random strips, row lengths, configurations and stalls

Besides the bench, a four-state simulation from an unknown start with a reset of the
minimum length shows no unknown on a control output, and a shift simulation runs
through every chain. The buffer wrapper test writes all ones and then all zeros to
one address and reads zeros.

18 Speed grade smr_1500
=======================

The block has a second speed grade, ``smr_1500``, at 1.5 GHz (666.6 ps) for a faster
part of the SoC. It is the same design as ``smr``: the same RTL with ``LANES`` = 2,
the 16 SRAM macros, the outline of section 14, the pins and their edges, the modes,
the clock, the reset and the scan chains. Only the functional period differs. The
uncertainty (22 ps setup, 8 ps hold), the 5% derate, the 10% SRAM derate and scan
shift at 200 MHz stay, and so do the port budgets in ps, because the neighbours'
wires and logic do not shrink with the clock. ``make GRADE=smr_1500`` builds the
grade into its own folder, and ``constraints/func_1500.sdc`` is the functional SDC
with the shorter period. The 1.35 GHz grade remains the default build.

The loop budget of section 13 becomes the following at 666.6 ps, 71 ps less for
logic and wire than at 740.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (ps)
     - SDFHx2
     - SDFHx4
   * - clock period
     - 666.6
     - 666.6
   * - setup uncertainty
     - -22.0
     - -22.0
   * - setup time of D
     - -23
     - -24
   * - left for the derated path
     - 621.6
     - 620.6
   * - after the 5% derate
     - 592.0
     - 591.0
   * - clock to QN
     - -106
     - -76
   * - logic and wire
     - 486
     - 515

Synthesis at 666.6 ps meets this with more SLVT cells than at 740.7 ps (about 19%
against 10% of the synthesized cells), within the limit of section 16. The rest of
the flow is that of ``smr``, with the clock cells on straps as in section 12.

The macro draws about 10% more power than at 1.35 GHz. Each SRAM macro takes the
Liberty's 1.345 pJ an edge, about 8.9 mW at full rate, and sign-off adds the
specification's estimate of 1.11 mW, the 1.0 mW of section 15 scaled with the
clock. The chip keeps 0.75% of the 3% drop limit for its own grid, as for ``smr``, so
the grade's own static drop must stay within 2.25% on each rail.

19 Spare cells and metal-only change
====================================

From release 1.3 both grades carry spare cells in their base layers, so that a
later fix can be made on metal alone. They stand in 64 islands, each of the 15
spare cells and two tie cells below, 1,088 cells in each grade, all LVT.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - kind
     - cells
     - inputs
   * - ``sdff``
     - 2 ``SDFHx1``
     - D, SE and SI to the tie-low cell, CLK on the island's gate
   * - ``icg``
     - 1 ``ICGx1``
     - ENA and SE to the tie-low cell, CLK on a leaf of the tree
   * - ``inv``
     - ``INVx1``, ``INVx2``
     - tie-low
   * - ``buf``
     - 2 ``BUFx2``
     - tie-low
   * - ``nand2``
     - ``NAND2x1``, ``NAND2x2``
     - tie-high
   * - ``nor2``
     - ``NOR2x1``, ``NOR2x2``
     - tie-low
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - tie-low, tie-high
   * - ``xor2``
     - ``XOR2x1``
     - tie-low
   * - ``delay``
     - ``HB2xp67``
     - tie-low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - the island's own ties

The kit's delay cells come in the 0.67 drive only, so the island's delay cell is
``HB2xp67``. Every output is open. Each cell is named ``spare_<island>_<kind>_<n>``,
with the island numbered from 00 to 63 and ``n`` from 0, and the names are kept
through every stage, so that a change list names the cells that it uses.

An island is two rows high and 4.48 um wide. The islands stand on a lattice of 8
columns over the south arm (5 rows) and 4 columns over the north-west arm (6 rows),
each at the nearest free spot within 8 um of its lattice point. The diagonal of a
lattice cell is under 30 um, so every register lies within 15 um of an island.
No island lies in an SRAM halo, in the notch, or in a port channel, the strip of
4.32 um inside the west edge and inside the stretch of the south edge that holds
pins. The first column stands beside the west channel, and two islands of the
first row beside the south one. The islands are placed, fixed and marked don't-touch,
with their tie and gated-clock nets, after the taps and before global placement.
Placement, tie repair, the tree, every repair and power recovery then work round
them.

The spare gate of each island is held off the clock while the trees are built, so
that the tree builder never meets the fixed spare flip-flops, and is then hung on
the nearest free leaf of its region's tree (gated or not), at most one gate a
leaf. Its enable is tied low, so no edge reaches the spare flip-flops, while every
flip-flop has a clock pin on the tree. The clock report counts the 64 gates.

A metal-only change is a list of connections on spare cells (``eco/``), applied by a
script to a copy of the release's final database. The list frees the used spares'
inputs from their ties, cuts pins from their nets and connects them again. The
script checks each operation against the database, refuses a freed pin that is
not a spare's tie and a used spare with an input still tied, and routes only the
nets that the list touched. No cell is added, removed, moved or resized, so the
base layers, the placement and the LEF stay those of the release. The change has
its own sign-off configuration with the grade's limits and a ``[frozen]`` table,
whose start is the release's final DEF.

The first change, release 1.3.1, is on the grade. Each input whose hold margin
at FF in release 1.3's Liberty view, less 1% of its arc, is under 10 ps takes the
nearest spare delay cell between its port buffer and that buffer's loads, so that
every input keeps at least 10 ps of hold margin against a chip clock that arrives
within a few ps of the balance point. The 1% is the share within which sign-off
takes a rebuilt Liberty view as equal. Where no input falls under the limit, the
input of least margin takes the cell, so that the change is never empty. The
change's load check holds every input to the same limit.

The second change, release 1.3.2 (``smr_eco1``), is on ``smr`` by the same rule
and machinery. By a reading of release 1.3's FF view of ``smr``, only
``s_axis_tdata[13]`` is under the limit (8.8 ps), and it takes the spare delay
cell of an island beside the west port channel, behind its port buffer. The change
keeps ``smr``'s limits, LEF, integration SDC and insertion delay, and its load check
holds every input to 10 ps plus 1% of its arc. ``smr``'s own RTL, scripts,
settings and database stay as released: the change reads ``smr``'s settings under
its base's grade name and builds in a folder of its own.

Every released configuration commits its text views that name no tool (LEF,
Liberty at SS and FF, the functional and shift SDC of both corners and the loop
report at SS), each compared with a rebuild by sign-off. The GDS, netlist and SPEF
are built from the release commit and held by their SHA-256 sums, with the final
DEF, so that a rebuilt layout that differs in one byte is refused.


20 One-lane derivative smr_l1
=============================

A second SoC of the family needs the regularizer at half the pixel rate, one
128-pixel tile row every 136 cycles. Its macro, ``smr_l1``, is ``smr`` at ``LANES`` =
1, the low end of the accepted range, with its own outline, 8 SRAM macros and
narrower streams. The RTL of the units is that of ``smr``. A top of its own,
``smr_l1``, holds ``smr`` with ``LANES`` = 1, ties lane 1's half of its input to zero
and passes on lane 0's half of its output. Lane 0 sustains one pixel a cycle, so
inside a strip one output row leaves every 136 cycles, as section 7 gives, and the
workload's ``FIGURE row_cycles`` must not exceed 136. ``make GRADE=smr_l1`` builds
it into its own folder, with its settings in ``flow/smr_l1``. The released grades
and their change are built as before.

20.1 Ports
----------

The ports are those of ``smr`` (Noakhali-SMR Interface, section 1), on the same
edges and with the same timing, except the two streams below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``s_axis_tdata``
     - in
     - 128
     - one column of a tile row (cost of label l in bits [8l + 7 : 8l]), or a
       configuration word
   * - ``m_axis_tdata``
     - out
     - 16
     - label [3:0] and margin [11:4] of one column, [15:12] zero

The configuration word keeps the fields and rules of Noakhali-SMR Interface,
section 3, in bits [29:0], and bits [127:30] are ignored. Lanes enabled must be
01. A beat with 00, 10 or 11 is illegal, so it is dropped and ``err_cfg`` pulses.
Lanes enabled resets to 01.

20.2 Buffers and units
----------------------

The block holds one lane: its forward, backward and downward engines, its belief
unit and its eight buffers (cost 2, forward message 3, downward message 3), each a
``fakeregfile_128x64``. The input slice keeps the queue of section 6 at one lane's
width. The sequencer, output slice, reset and the clock gates of section 12 are
those of ``smr``, with lane 1's gates absent.

20.3 Planned size
-----------------

The first synthesis at 740.7 ps gave the planned size below. Logic cells keep no
unit in the flat netlist, so each is shared out equally among the units whose
registers or macros it feeds (``scripts/unit_size.py``), and the figures of a unit
are estimates while the totals are exact. Area counts each flip-flop as the scan
flip-flop that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - cells
     - flip-flops
     - area (um²)
     - with scan (um²)
   * - forward engine
     - 6,612
     - 1,148
     - 988.9
     - 1,072.6
   * - belief unit
     - 6,556
     - 1,509
     - 926.3
     - 1,036.3
   * - backward engine
     - 6,161
     - 892
     - 906.2
     - 971.3
   * - downward engine
     - 4,499
     - 1,017
     - 667.5
     - 741.6
   * - buffer wrappers
     - 1,527
     - 1,088
     - 336.6
     - 415.9
   * - lane's own registers
     - 1,458
     - 657
     - 239.2
     - 287.0
   * - input slice
     - 841
     - 305
     - 138.7
     - 161.0
   * - sequencer
     - 558
     - 163
     - 83.4
     - 95.3
   * - output slice
     - 243
     - 60
     - 35.9
     - 40.3
   * - logic to ports only
     - 618
     - 0
     - 27.6
     - 27.6
   * - clock gates and reset
     - 14
     - 2
     - 2.8
     - 2.9
   * - total
     - 29,087
     - 6,841
     - 4,353.1
     - 4,851.8

The total is 50.8% of the 57,257 cells of ``smr``'s synthesis. With the growth of
about 36% that ``smr`` showed from synthesis to the final layout (taps, buffers, the
tree and hold repair), it gives some 39,600 placed cells, in line with the estimate
of 40,000. The first full pass placed 33,785 standard cells, 510 of them spare.

20.4 Outline
------------

The outline is a rectangle with no notch. The core lies 1.08 um inside the die, its
height is a whole number of row pairs (0.54 um) and its width of sites (0.054 um),
so the die's sides are too. The core area is the standard-cell area with scan
flip-flops and the macro area over a utilization of 0.63.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - quantity
     - value
   * - macro area, 8 x 8.36 um x 33.6 um
     - 2,247.2 um²
   * - standard-cell area A_cell with scan flip-flops
     - 4,851.8 um²
   * - core area A = (A_cell + 2,247.2 um²) / 0.63
     - 11,268.3 um²
   * - core height at an aspect of 1.25, sqrt(A / 1.25), to row pairs
     - 94.94 um, rounded to 95.04 um (176 pairs)
   * - core width A / 95.04 um, to sites
     - 118.56 um, rounded to 118.584 um (2,196 sites)
   * - die, core plus 2 x 1.08 um
     - 120.744 um x 97.200 um
   * - die area
     - 11,736.3 um²

The aspect came from placements of the first netlist at 1:1, 1.25:1, 1.5:1 and
2:1 (width to height) with the floorplan below. A column of two SRAMs is 71.5 um
high. At 1.5:1 and 2:1 the columns fill the core's height and global routing
overflowed 22 and 480 gcell edges after its iterations, against 2 at 1.25:1 and 3
at 1:1. The two row-sweep loops had 46 to 55 ps of slack at SS in every trial, a
spread within 2% of the period. At 1:1 the three columns of cost and forward
buffers push the downward buffers into the west quarter, away from the middle, so
1.25:1 was taken. The die area is a locked limit of the derivative's sign-off
from then on.

Macros stand upright in R0, pins to the west. The cost and forward buffers fill
columns of two against the east edge, the downward buffers two columns whose
eastern one stands a channel of 12.96 um west of the others, each column centred
on the core's height. The input slice's pins are on the west edge, lane 0's
costs in two halves with the handshake at the middle. The clock pin stands on the
south edge below the centre of the die, reset and scan west of it, the label
stream and status east of it. No pin is on the north or east edge. Signals use M2
to M7, and M8 and M9 carry power. A V4 obstruction of 0.5 um by 0.5 um stands in
the die's south-west corner, outside the core. Without any V4 obstruction in the
block, the router reaches the SRAM pins beside the macro's M4 supply shapes with a
via on the pin and shorts them, while ``smr``'s notch obstructions hold every
layer.

In the chip the focus-measure stage abuts the west edge and the blend path
lies along the south edge. Nothing abuts the north or east edge, and no pin
may stand there.

20.5 Grid, clock, scan and spares
---------------------------------

The grid is that of section 15. The clock tree follows section 12 over four
regions, the quarters of the rectangle. Scan has 16 chains balanced within one
flip-flop, with the ports of ``smr``. Spare islands follow section 19 on a lattice
over the whole core whose cells are at most 21 um a side (6 columns by 5 rows, 30
islands and 510 cells), so that every register lies within 15 um of an island. Each island stands at the nearest free spot within
12 um of its lattice point, because the SRAM columns fill most of the core's
height.

Hold is repaired to 10 ps, the clock tree stage's margin. After routing, the
ECO stage holds the inputs' own paths to 2 ps more, with their minimum delay
lowered by that much for the repair alone, so that each input keeps 10 ps and
1% of its arc in the Liberty view at FF. There each end under the margin gets
one delay buffer in front of its pin. The stage's hold repair is left out,
because it pads ends that meet the margin narrowly until it reaches its
buffer cap.

20.6 Targets
------------

The targets are those of ``smr`` where the derivative does not change them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - target
   * - setup at SS 0.63 V 100 C, 22 ps uncertainty, 5% OCV, SRAM derate
     - at least +10 ps
   * - hold at SS and FF, 8 ps uncertainty
     - met
   * - scan shift
     - 200 MHz, 40% port budgets
   * - port budgets (cost stream, label stream, status)
     - 296, 370 and 333 ps
   * - SLVT cells
     - at most 25% of the logic cells, and at most 1,846
   * - static drop, each rail
     - within 2.25% (limit 3%)
   * - power at TT under the workload
     - at most 102 mW (SRAM group 65.3 mW, logic about 33.9 mW, 3% margin)
   * - hold margin of every input at FF, in the Liberty view
     - at least 10 ps plus 1% of its arc
   * - hold buffers
     - at most 1,800
   * - register skew at SS over all registers
     - at most 22 ps
   * - both row-sweep loops at SS
     - met, with their SLVT share reported
   * - router and DRC
     - clean
   * - throughput
     - one tile row every 136 cycles
   * - die area
     - 11,736.0 to 11,736.5 um², the fixed outline

21 Held row of a paused strip (smr_eco2)
========================================

Release 1.3.3 (``smr_eco2``) changes the sequencer so that a row held by a pause
inside a strip leaves the block on its own. Inside a strip the next period must
have F and R, and it starts only when a column is at the head of the input queue
(section 7), so the previous row's return sweep, and with it the row's output,
waits for the next row. The change lets a source send a strip row by row as its
own buffer frees, and wait for each row's output before it sends the next.

21.1 Flush
----------

A rest cycle is a cycle t in which the sequencer will be at s = 0 in cycle t+1,
in a period with F and R, with no column at the head of the input queue in cycle
t+1, where a beat taken at edge t+1 is not counted. The sequencer counts
consecutive rest cycles, whatever their cause: a pause of the source, beats dropped
after column 127 of a long row, or configuration entries between rows. A cycle in which a column is at the head but output room is lacking
is no rest cycle, and it clears the count like any other. The W-th consecutive
rest cycle, with W = 256, is the flush. It clears ``has_forward`` at its register.
No step is taken in that cycle, because no column is at the head, so no other
register sees the flush.

After the flush the period is an R-only period for the held row, which starts as
soon as output room allows, and the row's output leaves in full. At its end the
existing period rules give an F-only period for the strip's next row, which starts
when that row's first column is at the head. The F-only period keeps the strip's
active configuration, row count, serpentine parity and first-row state: the held
flag suppresses the load of the pending configuration, so the start counts the row
as any other row of the strip. The downward messages written by the R-only period
stay in their buffer and serve the next F and R period. The strip then goes on with
F and R periods, and its last row ends it with an R-only period as before.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - register
     - reset
     - function
   * - ``rest_count``
     - 0
     - consecutive rest cycles, 8 bits, cleared by any other cycle
   * - ``held``
     - 0
     - set by the flush, cleared once the next row's F-only period has taken its
       first step; suppresses the load of the pending configuration and keeps
       ``sts_busy`` high

Configuration beats in the pause go to the pending configuration and apply to the
next strip. Short rows, ``err_cfg``, ``err_row``, reset, lanes and back-pressure
follow sections 5 to 11 unchanged. A reset in the R-only period or in the F-only
period after it clears ``rest_count`` and ``held`` with the rest of the sequencer.

21.2 Figures
------------

A row of 128 columns at full rate keeps the sequencer busy for 136 cycles, so rows
that start fewer than 136 + 256 = 392 cycles apart never cause a flush, and the
sustained rate (``FIGURE row_cycles`` 136) is untouched. A held row leaves within
W plus one period plus the pipeline latency of section 10 after the sequencer comes
to rest, given output room. On every scenario of the locked testbench the longest
run of rest cycles is 65 cycles, so none of them flushes, and ``smr_eco2`` equals
``smr_eco1`` at every port in every cycle (lock-step run of ``make GRADE=smr_eco2
lockstep``, runs 052 and 055).

21.3 Implementation
-------------------

The change is made on ``smr_eco1``'s final layout, and it keeps that layout's
outline, pins, placement and clock tree. It needs nine flip-flops that see every
clock edge of a rest: the counter and ``held``. A spare island's flip-flops hang on
the island's own clock gate, and that gate hangs on the nearest leaf of its region.
Only island 36 hangs on an ungated leaf (``clknet_leaf_3_clknet_region_se``); every
other island hangs on a lane's gated clock, which stops with the steps, so a counter
there would never reach W. Island 36 holds two flip-flops, so the spare flip-flops
ran out, and the change adds its cells on fill sites instead, with new base layers.
No cell of the start moves, and only fill is taken out under the added cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - cells
   * - rest counter and ``held``
     - 9 ``SDFHx1`` named as the RTL's registers (``u_sequencer.rest_count[0..7]``,
       ``u_sequencer.held``), on ``clknet_leaf_3_clknet_region_se``
   * - rest condition, count, flush, ``held``
     - 32 added gates next to island 36 and the sequencer
   * - load suppression, ``sts_busy``
     - 2 added gates in the sequencer's load cone, 1 before ``sts_busy``
   * - scan link into the change
     - island 36's delay cell and both its buffers
   * - cells added, moved, removed or resized
     - 44, 0, 0 and 0 (252 fill cells taken out)

The change list ``eco/smr_eco2.txt`` is written on ``smr_eco1``'s final netlist by
its own nets: the D nets of ``has_forward``, ``has_return`` and ``first_column``,
the complement of ``column_ready_next``, the load of the pending configuration and
its hold term, and the D net of ``sts_busy``. The changed netlist is proved equal to
the patched RTL before the layout stage runs. The nine flip-flops join scan chain 9
between ``u_input.entry_data[0][121]`` and ``u_input.entry_data[1][120]``, so chain 9
holds 851 flip-flops and the others 841 or 842. The chains of a functional change
are held to one rule: the longest and the shortest differ by at most 1 plus the
change's own flip-flops. The LEF stays byte for byte release 1.3's.
