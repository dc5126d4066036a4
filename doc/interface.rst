======================
Noakhali-SMR Interface
======================

1 Ports
=======

The block ``smr`` has one clock, an input stream of cost vectors and configuration
beats, an output stream of labels and margins, three status and error outputs, and
the scan ports. All signals are sampled and driven on the rising edge of ``clk``.
Every output comes from a flip-flop, ``scan_out`` aside, and no path runs from an
input port to an output port. The widths do not change with ``LANES``. With
``LANES`` = 1 the lane 1 half of ``s_axis_tdata`` is ignored and the lane 1 half of
``m_axis_tdata`` is zero. The ports are these.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, every port on its rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, synchronous, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - one column of two tile rows, or a configuration word
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a tile row, and 1 on every legal configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - input beat taken at this edge if valid, from a flip-flop
   * - ``m_axis_tdata``
     - out
     - 32
     - label and margin of one column of two tile rows
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of an output row (column 0)
   * - ``m_axis_tvalid``
     - out
     - 1
     - output beat valid, from a flip-flop
   * - ``m_axis_tready``
     - in
     - 1
     - output beat taken at this edge if valid
   * - ``sts_busy``
     - out
     - 1
     - rows are held in the block (section 8)
   * - ``err_cfg``
     - out
     - 1
     - one-cycle pulse for each rejected configuration beat
   * - ``err_row``
     - out
     - 1
     - one-cycle pulse for each tile row of wrong length
   * - ``scan_en``
     - in
     - 1
     - 0 in the functional mode, 1 while the scan chains shift, test enable of every
       clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, low in the RTL and driven by the stitched chains

2 Stream formats
================

A row beat (``s_axis_tuser`` = 0) carries one column of each lane's tile row. Lane k
(0 or 1) and label l (0 to 15) sit in these bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bits of ``s_axis_tdata``
     - content
   * - [128k + 8l + 7 : 128k + 8l]
     - cost of label l in lane k, unsigned
   * - [127:0], [255:128]
     - lane 0, lane 1

An output beat carries the result of one column of each lane's tile row in these
bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bits of ``m_axis_tdata``
     - content
   * - [16k + 3 : 16k]
     - label of lane k, the least belief, ties to the lower label
   * - [16k + 11 : 16k + 4]
     - margin of lane k, second-least belief less the least, saturated at 255
   * - [16k + 15 : 16k + 12]
     - zero
   * - [15:0], [31:16]
     - lane 0, lane 1

The output half of a lane that is not enabled is zero, and its input half is
ignored. The label, the margin and the beliefs are defined in Noakhali-SMR
Specification, section 3.

3 Configuration word
====================

A configuration beat has ``s_axis_tuser`` = 1. Its word holds these fields.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - bits
     - field
     - legal values
   * - [7:0]
     - P1, step penalty
     - 0 to 255
   * - [15:8]
     - P2, jump penalty
     - 0 to 255
   * - [27:16]
     - rows per strip
     - 1 to 4095
   * - [29:28]
     - lanes enabled, bit 28 for lane 0
     - not 0, and bit 29 = 0 when ``LANES`` = 1
   * - [255:30]
     - not used
     - ignored

A configuration beat is legal when ``s_axis_tlast`` is 1 and every field holds a
legal value. The reset values of the configuration are given in Noakhali-SMR
Specification, section 5.

4 Stream operation
==================

A beat is transferred at a rising edge at which ``tvalid`` and ``tready`` are both
high. ``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle. Once
``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata`` and ``m_axis_tlast``
hold until the beat is taken, unless a reset intervenes.

A strip is a run of tile rows, as many as the rows per strip of the configuration
that applies to it. A row is 128 row beats in ascending column order, and its last
beat carries ``s_axis_tlast``. Configuration beats belong between rows. Section 5
says what happens to rows of other lengths and section 6 to configuration beats
elsewhere.

Every input row gives one output row of 128 beats in descending column order. Column
127 leaves first and column 0 last, with ``m_axis_tlast``. Output rows leave in the
order of their input rows. Inside a strip the return sweep of row r advances with
the input of row r+1, one column of each per step, so the output of row r is paced
by the input of row r+1. The last row of a strip leaves without any further input.
With ``s_axis_tvalid`` and ``m_axis_tready`` always high and no configuration beat
between or inside the rows of the strip, the first beat of the output of a row of
128 beats is valid 23 cycles after the edge that takes column 0 of the next input
row, or for the last row of a strip 24 cycles after the edge that takes its own
column 127. Under the same conditions, a strip of two or more rows that starts in an
idle block with a row of 128 beats gives its first output beat 152 edges after the
edge that takes its column 0.

With ``s_axis_tvalid`` and ``m_axis_tready`` always high, the block takes one row
and gives one row per row period, and a strip of n rows takes n + 1 periods
(Noakhali-SMR Specification, section 7). ``s_axis_tready`` falls whenever the input
queue is full, which happens in every turnaround and in the period that ends a
strip.

5 Rows of wrong length
======================

A row ends at its 128th row beat or at a row beat with ``s_axis_tlast``, whichever
comes first. Every row delivers exactly 128 columns to the datapath and gives 128
output beats, and the strip's row count advances once for it. Rows of each kind have
these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - row
     - outcome
   * - 128 beats, ``tlast`` on the last
     - normal row
   * - short, ``tlast`` on column k < 127
     - columns k+1 to 127 take zero costs, and no input is taken for them.
       ``err_row`` pulses once.
   * - long, no ``tlast`` on column 127
     - column 127 ends the row. Every later row beat up to and including the next
       beat with ``tlast`` is taken and dropped. ``err_row`` pulses once.
   * - ended by a configuration beat
     - a configuration beat after column 0 and before the row's end ends the row as
       a short row, and is then judged as a configuration beat (section 6)
   * - long, dropping ended by a configuration beat
     - the dropping ends, and the beat is judged. ``err_row`` does not pulse again.

The output beats of zero-filled columns are the results of those zero costs.
``err_row`` is high for the cycle after the edge at which the beat that ends the row
leaves the head of the input queue. This is two cycles after the edge that takes the
short row's last beat, or column 127 of a long row, when that beat and the two beats
of its own row before it are taken on consecutive edges. Dropped beats do not raise
it. A configuration beat that ends a row raises ``err_row`` in the cycle after the
first cycle in which it stands at the head of the queue, two cycles after the edge
that takes it when it and the two beats of its row before it are taken on
consecutive edges.

6 Configuration beats
=====================

A legal configuration beat applies to the first strip whose first row beat follows
it in the stream, and to every later strip until another legal beat replaces it.
This depends on stream order only, never on timing. The configuration of a strip
holds for all its rows, their return sweeps and their output beats. An illegal beat
is taken and dropped, and the configuration that would apply is unchanged.
``err_cfg`` is high for the cycle after the edge at which the beat leaves the head
of the input queue. This is one cycle after the edge that takes it when nothing is
ahead of it in the queue after that edge, so back-to-back illegal beats pulse in
consecutive cycles.
The place of a beat in the stream decides its outcome as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - place in the stream
     - outcome
   * - before the first row of a strip
     - applies to that strip
   * - between two rows of a strip
     - legal if its fields are. It neither ends the strip nor counts as a row, and
       it applies to the next strip.
   * - inside a row
     - ends the row as a short row (section 5), then applies to the next strip or
       is rejected
   * - several before one strip
     - each legal beat replaces the previous one, and the last applies. Each
       illegal one pulses ``err_cfg`` and changes nothing.
   * - ``tlast`` = 0, rows per strip = 0, lanes enabled = 0, or bit 29 = 1 with
       ``LANES`` = 1
     - illegal

7 Back-pressure and pauses
==========================

``m_axis_tready`` may be low for any number of cycles. No output beat is lost or
repeated. The block stops its steps when the output FIFO has no room, and goes on
taking input until its input queue is full.

``s_axis_tvalid`` may be low for any number of cycles. A pause inside a row stops
the steps, and with them the return sweep of the previous row, whose output then
pauses too. Beats that have already reached the belief unit still leave. A pause
between two rows of a strip holds the last complete row in the block until the next
row arrives, so a source must not wait for the output of a row before sending the
next row of the same strip. A pause at the end of a strip holds nothing back. The
last row of the strip leaves in full, whether or not beats of the next strip have
arrived.

From release 1.3.3 (``smr_eco2``) a held row leaves on its own. Once the block has
rested for W = 256 consecutive cycles between two rows of a strip, with no row beat
at the head of its input queue, it finishes the held row, whose output then leaves
in full. Cycles in which the block drops beats after column 127 of a long row, or
takes configuration beats, count toward W. Cycles in which a row beat waits only for
output room do not. The held row leaves within W + 136 cycles plus the pipeline
latency after the block comes to rest, given ``m_axis_tready``. A source of
``smr_eco2`` may therefore wait for a row's output before it sends the next row of
the same strip. Rows that start fewer than 392 cycles apart never cause a flush, so
a source that keeps its rows closer sees exactly the behaviour of release 1.3.2.
After a row taken at full rate, the held row is flushed when the next row's column 0
is taken 265 or more edges after the row's column 127, and never at 264 or fewer.
The strip's next row keeps the strip's configuration, and configuration beats sent
in the pause apply to the next strip, as before.

8 Status and error outputs
==========================

``sts_busy`` is registered. It is high while the input queue holds a column, the
sequencer is in a row period or owes a return sweep, the belief unit holds a valid
beat, or the output FIFO is not empty. It follows these conditions one cycle later. It rises one cycle after the edge that
takes the first row beat and falls one cycle after the edge that takes the last
output beat. Configuration beats alone never make the block busy, and beats dropped
after column 127 of a long row never do either. ``sts_busy`` is low once every output beat of
every row taken has left and no column waits.

In ``smr_eco2``, ``sts_busy`` stays high from the flush of a held row (section 7)
until the strip's last row has left, because a strip is still open in the block.
A source that waits for a row's output before it sends the next row must therefore
count the row's output beats (up to the beat with ``m_axis_tlast``), not watch
``sts_busy``.

``err_cfg`` and ``err_row`` are high for exactly one cycle for each event, so the
number of cycles in which one of them is high equals the number of its events, even
when events follow each other closely. An illegal configuration beat inside a row
gives one pulse on each. ``err_cfg`` follows once the zero-filled columns have
passed, 130 - k cycles after ``err_row`` with no stall, where k is the number of row
beats taken before the configuration beat.

9 Reset
=======

``rst_n`` is sampled at every rising edge of ``clk``, which must run during reset.
Its minimum length is given in Noakhali-SMR Specification, section 11. The ports
behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - time
     - behaviour at the ports
   * - entering reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at the edge after the first
       edge that samples ``rst_n`` low. A beat taken at that edge is discarded.
       No transfer is accepted at either port while the logic behind it is in
       reset.
   * - during reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``sts_busy``, ``err_cfg`` and
       ``err_row`` are low from the edge after the first edge that samples
       ``rst_n`` low, through the edge after the first edge that samples it high
       again.
   * - leaving reset
     - ``s_axis_tready`` rises at the second edge after the first edge that
       samples ``rst_n`` high, so four edges after the first low sample for a
       reset of 2 cycles
   * - after reset
     - the configuration holds its reset values, the serpentine parity is 0, the
       input queue and output FIFO are empty, and the first beat taken starts a new
       strip

A reset discards every row in the block, so every beat taken at ``s_axis`` whose
result has not left and every output beat not yet taken at ``m_axis`` are lost.
``m_axis_tvalid`` may fall without its beat being taken. A source that holds a beat
valid through the reset has it taken at the first edge at which ``s_axis_tready`` is
high again, as the first beat of the new stream.

10 Where requests meet
======================

The cases in which two requests meet on one address, one resource or one cycle have
these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - buffer read and write of one address
     - never in one cycle. A forward write reaches its macro four step edges after
       the read of the same address, which returns the old word. A downward read and
       the downward write of the same cycle are six columns apart. The last write of
       a period reaches its macro by step edge 134, the first read of the next
       period at 137. The buffer wrapper asserts this in simulation.
   * - configuration beat and the start of a strip
     - decided by stream order (section 6)
   * - configuration beat inside a strip or a row, or with illegal fields
     - sections 5 and 6
   * - configuration entry and a column at the head of the input queue
     - the configuration entry goes first, into the pending configuration
   * - ``m_axis_tready`` low at a row boundary
     - the next row period starts when the output FIFO has room. The order of the
       output beats is kept.
   * - ``m_axis_tready`` low at a strip boundary
     - the last row of the strip waits for room. Beats of the next strip are taken
       until the input queue is full.
   * - ``s_axis_tvalid`` low at a strip boundary
     - the last row of the strip leaves in full without input
   * - push into a full output FIFO
     - never, by the room rule of Noakhali-SMR Specification, section 8. An
       assertion checks it.
   * - push and pop of the output FIFO in one cycle
     - both take place
   * - short or long row as the last row of a strip
     - the strip ends after the row's 128 columns. After a long row the dropped
       beats still belong to it, and the next strip starts with the beat after its
       ``tlast``.
   * - reset during a transfer
     - section 9. No handshake completes while the logic behind the port is in
       reset.
   * - first cycle after reset
     - a beat offered then is taken at the first edge with ``s_axis_tready`` high.
       It is a configuration beat or column 0 of row 0 of a new strip, under the
       reset configuration unless it is itself a configuration beat.
   * - ``err_row`` and ``err_cfg`` from one beat
     - both pulse, as section 8 says

11 One-lane derivative smr_l1
=============================

The derivative ``smr_l1`` (Noakhali-SMR Specification, section 20) has the ports of
section 1, on the same edges and with the same rules, except two narrower streams.
Their bits are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bits
     - content
   * - ``s_axis_tdata[8l + 7 : 8l]``, row beat
     - cost of label l (0 to 15), unsigned
   * - ``s_axis_tdata[29:0]``, configuration beat
     - the fields of section 3, lanes enabled (bits [29:28]) 01
   * - ``s_axis_tdata[127:30]``, configuration beat
     - ignored
   * - ``m_axis_tdata[3:0]``
     - label, the least belief, ties to the lower label
   * - ``m_axis_tdata[11:4]``
     - margin, second-least belief less the least, saturated at 255
   * - ``m_axis_tdata[15:12]``
     - zero

A configuration beat with lanes enabled 00, 10 or 11 is illegal: it is dropped and
``err_cfg`` pulses, as section 3 gives for ``LANES`` = 1. ``smr_l1`` has no flush
(section 7), so a held row waits for the next row of its strip. Every other rule of
sections 4 to 10 holds as written, with one lane.
