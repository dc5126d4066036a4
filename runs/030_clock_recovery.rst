Clock tree and SRAM clock of release 1.2
=========================================

Release 1.1's tree of ``smr`` arrives at its registers at 270.4 ps on
average at SS, with 25.0 ps of register skew, and needs 3,871 hold buffers,
2,031 of them on SRAM write pins. A register behind a clock gate sat nine
stages from the ``clk`` pin: the root, the centre tap and the region tap of
the trunk, two levels of the region tree, the gate, the tree builder's root
buffer behind the gate, and two levels below it. Every trial below was a
whole flow of ``smr`` from the placed database to the final stage at 4
threads, with the project's clock and hold reports on the extracted final
layout. Figures are at SS unless marked FF.

Attempt 1, clock gates on the trunk
-----------------------------------

The gates were taken off the region trees and hung straight on the region
taps, with the ungated registers of each region behind a buffer of their
own, and each gate's or buffer's mean was padded with delay cells to the
latest one. The trial tree at the clock tree stage already showed the
limit: a gate drives its first level across its whole group and an ICGx1
from synthesis took 222 ps, so every gate was sized to ``ICGx8DC``. Copies
of each gate for every 150, 200 or 300 registers, with or without the
level above the leaves, made the region taps drive up to 20 loads and came
out later still (235 to 335 ps before balancing). The best whole run:

=================================  ==========  ===========
Figure                             run 020     attempt 1
=================================  ==========  ===========
Mean register arrival (ps)         270.4       259.6
Register skew, all (ps)            25.0        43.7
Hold buffers (SRAM pins)           3,871 (2,031)  3,697 (1,004)
=================================  ==========  ===========

Data-pin hold buffers rose from 1,167 to 1,992, because the delay chains in
front of the gates lengthen the clock paths that two gates do not share.
Not kept.

Attempt 2, shallower region trees
---------------------------------

The gates stayed on the region trees, the tree builder's root buffer behind
each gate and each region tap was merged into the gate or tap, and the
centre tap was left out: the root at the pin feeds the three region taps,
and the north-west tap, 163 um away, stands at 120 um from the root on the
way to its centroid, so that it needs no repeater. The tree cells are SLVT
from the start, as release 1.1's tree was after its repairs, so that repair
no longer swaps them after the regions are balanced. The delay cells of the
balancing were spread towards the root, which shortened the root's wires,
and the north-west region, the reference, came out 12 ps earlier than
measured. The chains now stand beside the region taps and are chosen again
in rounds against the reference's new mean.

=================================  ============  ============  ============
Figure                             LVT tree      SLVT tree     rounds
=================================  ============  ============  ============
Mean register arrival (ps)         243.2         238.0         233.0
Register skew, all (ps)            33.6          33.0          23.3
Worst region skew (ps)             28.1 (NW)     33.0 (SW)     23.3 (SE)
Hold buffers (SRAM pins)           3,270 (1,122) 3,840 (1,263) 3,678 (1,296)
=================================  ============  ============  ============

In all three the SRAM gates, copies of the buffer groups' gates, hung on
the region taps and arrived only 41 ps ahead of the registers at SS and 23
ps at FF.

Attempt 3, SRAM trunk from the clock pin
----------------------------------------

The SRAM gates were moved onto an SRAM trunk: a second BUFx24 on the
``clk`` pin, beside the root, with a BUFx16f repeater for the two gates of
lane 1 over 120 um away. Hung on the root itself, they slowed every region
by about 45 ps through the root's load, and wider wires on the SRAM trunk
(twice the width and spacing) raised the SRAM hold buffers to 3,887 in the
route and ECO stages; neither was kept. Without the repeater, later repair
put a BUFx6f on the lane 1 branch, 72 ps, and the trunk nets are now closed
to repair.

=================================  ==============  ==============
Figure                             no repeater     repeater
=================================  ==============  ==============
Mean register arrival (ps)         239.7           241.0
Register skew, all (ps)            20.4            22.2
SRAM arrival, mean (ps)            172.4           169.0
Hold buffers (SRAM pins)           2,874 (941)     3,144 (1,139)
=================================  ==============  ==============

The SRAM pins of lane 0 now arrive 80 ps ahead of the registers at SS, but
at FF only 17 ps in places: the SRAM path is mostly wire from the pin to the
macros, which does not scale with the corner, while the registers' path is
mostly cells. Lane 1's SRAMs, 166 um from the pin, arrive 30 ps ahead at SS.
The FF write-hold need is about 48 ps (50 ps of macro hold and 8 ps of
uncertainty, less a clock-to-output and inverter of about 55 ps at FF, and
10 ps of margin), and only the downward SRAMs near the pin reach it, with 5
to 54 hold buffers each against 130 to 165 for lane 1's.

The flow keeps attempt 3 with the repeater. Two more steps were added on
the routed database. The ECO stage sizes the three or so gates whose
registers arrive more than 3 ps early against the mean of all gated
registers down to a weaker or LVT gate (a delay cell adds 25 ps, too much),
which took the grade's region skews to 20 ps or less. The equivalence check
accepts copies of a gate on registers, not on macros, so the synthesized
gate clocks the SRAMs and its copy the registers.

What failed or went unchecked: the SRAM-pin and total hold-buffer targets
(300 and 1,500) were missed by every attempt, and the trials were single
runs each, at 4 threads, on ``smr`` alone. The release figures of both
grades are those of the clean sign-off runs (run 031).
