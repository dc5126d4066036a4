Spare islands of release 1.3
============================

Release 1.3 puts 64 spare islands of 15 cells and two tie cells into both
grades before global placement (Noakhali-SMR Specification, section 19).
Every trial below was a whole flow of both grades from the floorplan to the
final stage at 8 threads, with the project's clock, hold and floorplan
checks on the extracted final layout. Figures are at SS unless marked FF.

Placement and ties
------------------

The floorplan script finds each island's spot by query, on the lattice
point or the nearest free spot within 8 um, so islands that met a tap column
or an SRAM halo moved off their point. Tie repair in the
placement stage kept the islands' own ties and printed why:

.. code-block:: text

   [INFO RSZ-9924] 64 tie(s) keep several loads, up to 23 on net spare_63_tie_low. ...
   [WARNING RSZ-9918] 128 constant output(s), such as spare_00_tielo_0/L, hold too many pins ...

The floorplan check counted 1,088 island cells by name, all fixed, in the
placed and final layouts of both grades, with every register within 12.8 um
of an island. Its new cases (an island taken out, a spare renamed, a wire
drawn across the notch) are refused. Run on a routed layout for the first
time, the check met two faults of its own: a repair inverter of the
``CKINV`` family on a scan path broke its chain walk, and a wire that
begins with a patch has no box in the database, so the notch test now
decodes each wire's path segments.

Spare clock
-----------

The placed trial put each spare gate's clock pin on ``clk`` and its enables
on the island's tie-low net. The early run of sign-off on the placed DEF of
``smr`` (its own ``--out``) passed ``constrained`` with 19 of 19 items.
``signoff run --only constrained`` on the placed DEF stopped at extraction
("extraction found no routed net"), so the early run stood in for it. The
failing case of the review was then tried twice, with every spare
flip-flop's clock pin on its island's tie-low net (the edit in
``tests/cases/spare_clock/``): the early run on the placed DEF and
``signoff run --only constrained`` on the routed final DEF of ``smr`` both
passed ``constrained`` (19 of 19), so sign-off 1.6d does not refuse a tied
register clock. The gates were kept as planned. In the flow's own timer the
tied enable stops the clock at each spare gate, so the spare flip-flops
have no arrival there, and the region balance and the clock reports leave
them out and list the gates' clock pins instead.

The first build hung each gate on the leaf of its region's ungated tree
whose driver lay nearest. In the grade that tree has few leaves, since most
registers of the south-east region sit behind gates, and one leaf took 12
spare gates across the region:

.. code-block:: text

   ss     se        4531       226.4       242.9       269.5      43.1
   ss     all      13470       226.4       240.8       269.5      43.1
   ss     spare       64       236.9       253.8       276.7      39.8

Each gate now takes the leaf of its region, gated or not, whose nearest
register is nearest to it, one gate a leaf. The gates then lay at most 9.0
um (``smr``) and 20.7 um (grade) from a register of their leaf, and their
clock pins arrived with the registers (mean 240.1 ps, latest 250.4 ps in the
grade). The grade's skew fell to 26.8 ps, now set by four leaves of one
gate's tree at 225 to 228 ps, which the tree builder had balanced within 3.3
ps on estimated wires.

Leaf trim and SLVT return
-------------------------

The ECO stage's trim of early gates by size was extended to leaf buffers:
a leaf whose registers arrive more than 5 ps before the mean of all
registers takes the LVT or weaker buffer that brings it nearest the mean.
In the grade 36 leaves were trimmed, the four early ones to ``BUFx3`` and
``BUFx8``, and the skew over all registers fell to 21.3 ps.

The grade's route stage then left 12,097 SLVT cells, over its count of
11,131. Its setup repair on the global routes started at a worst slack of
5.6 ps and swapped 7,070 cells' threshold voltage. The tool's power recovery
in the ECO stage kept no try at aims from 11.0 to 11.9 ps, as in release
1.2. A return of SLVT cells in place was added behind it: every SLVT cell
whose worst path keeps over 40 ps goes back to LVT on its own footprint,
and the cells on paths that then fall under the floor go back to SLVT.

.. code-block:: text

   eco vt return: round 1, 5861 returned, 1219 taken back
   eco vt return: round 2, 5722 returned, 139 taken back
   eco vt return: round 3, 5711 returned, 11 taken back
   eco vt return: 5711 SLVT cells with over 40 ps of slack returned to LVT, SLVT 6386, setup 11.1 ps, hold 5.3 ps

In ``smr`` the tool's recovery had already reached 15.3 ps with 5,347 SLVT
cells, and the return could not hold the floor of 15 ps (a path with no
returned cell fell under it through the loads of returned cells), so all of
it was taken back and ``smr`` kept its cells.

==================================  ============  ============  ============
Figure (grade, SS)                  first build   nearest leaf  leaf trim, return
==================================  ============  ============  ============
Mean register arrival (ps)          240.8         240.0         240.2
Register skew, all (ps)             43.1          26.8          21.3
Register skew, NW / SE / SW (ps)    17.3/43.1/25.3 18.0/26.8/19.5 16.8/21.2/20.0
SLVT cells                          10,026        12,097        6,386
Flow's final setup / hold (ps)      +17.0 / +6.7  +12.0 / +5.3  +9.3 / +5.3
==================================  ============  ============  ============

``smr`` reached a mean arrival of 233.5 ps and a skew of 20.4 ps over all
registers (12.8, 12.7 and 20.4 ps in the regions) with the same scripts.

A whole sign-off run of that grade layout passed but read +9.3 ps of setup
at SS on ``m_axis_tready`` into ``u_output.head_last``, under the floor of
10 ps, while the ECO stage had read +12.1 ps: the leaf trim moves the mean
clock arrival, and with it the port budgets, after the stage had read the
constraints. The stage now reads them again after the trim, and its setup
repair lifts every end to 11 ps, the lowest floor of the recovery. The SLVT
return also takes back the returned loads of a late path's nets, since in
``smr`` a path without a returned cell fell under the floor through them.
With both, ``smr`` returned 3,159 cells (3,304 SLVT) and the grade 5,371
(6,726 SLVT), and the clean-checkout runs 034 and 035 read +19.1 and +12.9
ps of setup at SS (``034_clean_signoff.rst``).
