=====================
Noakhali-SMR Releases
=====================

``smr`` is the focus-stack selection-map regularizer of the camera ISP, one flat
ASAP7 hard macro with two lanes, 16 two-port SRAM macros and an L-shaped outline
that leaves the north-east quarter to the ISP statistics block. It comes in two
speed grades from the same RTL and outline, ``smr`` at 1.35 GHz and ``smr_1500`` at
1.5 GHz, and the one-lane derivative ``smr_l1`` is built from the same RTL behind a
top of its own.

Each release is built and signed off by one ``make signoff`` on a clean checkout of
its commit beside the locked files. Release 1.2 can still be built from commit
a6d6f53, release 1.1 from 2db67a4 and release 1.0 from af78e90.

1 Release 1.3
=============

A chip that has taken a block's base layers can take a later fix on metal only,
and release 1.2 had no spare cells for one. Release 1.3 puts 64 spare islands into
the base layers of both grades. Each island holds 15 spare cells (2 scan
flip-flops, a clock gate, inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2 and a
delay cell) with their own tie cells, 1,088 cells a grade. The islands are fixed
before placement, within 15 um of every register and on no scan chain. The spare
flip-flops sit behind a gate on the nearest free leaf of the tree, and the gate's
enable is tied low.

The RTL (frozen at commit 784381d), outline, pins, modes, constraints, locked
limits and LEF views stay those of release 1.2. The layouts were placed and routed
again, so the chip reloads the other views and balances ``clk`` to the new
insertion delay (Noakhali-SMR Integration Notes, section 13).

1.1 Sign-off
------------

Releases 1.3 and 1.3.1 were built and signed off by one ``make signoff`` on a clean
checkout of commit 7d7630a beside the locked files. Each configuration was built to
GDS with its views, the project's own checks and the whole sign-off run, in 69
minutes in all. The verdicts are these.

- ``smr``, release 1.3: **SIGNOFF PASS** (run 034, 29 checks, the lock and the
  2.25% drop goal included).
- ``smr_1500``, release 1.3: **SIGNOFF PASS** (run 035, 29 checks).
- ``smr_1500_eco1``, release 1.3.1: **SIGNOFF PASS** (run 036, 30 checks,
  ``[frozen]`` with release 1.3's final DEF as start included).

The project's drop share check and power budget passed in each. The run and its
comparison with release 1.2 are recorded in Releases 1.3 and 1.3.1 signed off from
a clean checkout, with the summaries ``signoff_011_smr.txt``,
``signoff_012_smr_1500.txt`` and ``signoff_013_smr_1500_eco1.txt``. CI
(``.ci/run``) passed on a clean checkout of the same commit in 22 minutes
(1,294 s), the change included.

1.2 smr at 1.35 GHz
-------------------

The figures come from run 034. Sign-off gives a figure unless the row names a
command of the same build, and release 1.2's figure is in parentheses where it is
compared. Figures in bold miss their target.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - measured
   * - clock, setup at SS 0.63 V 100 C
     - 740.7 ps, 22 ps uncertainty, 5% OCV, at least +10 ps
     - +19.1 ps (+22.3)
   * - hold at SS and FF
     - 8 ps uncertainty
     - +8.0 ps (FF), +25.4 ps (SS)
   * - scan shift
     - 200 MHz
     - +2,589 ps setup, +8.0 ps hold
   * - row-sweep loops at SS
     - met, SLVT share reported
     - +17.1 to +24.3 ps, 3.1 to 3.5% SLVT
   * - throughput
     - two 128-pixel rows every 136 cycles
     - 136 cycles
   * - placed cells
     - about 78,000 (ceiling 156,000)
     - 65,243 (57,257 synthesized), 1,088 of them spare
   * - outline
     - L, die area 30,800.0 to 30,800.5 um²
     - 30,800.25 um², 175.50 um square less its 87.75 um north-east quarter
   * - static IR drop
     - 3% per rail, the block's own share 2.25%
     - 1.15% VSS, 1.07% VDD
   * - scan
     - 16 chains within one flip-flop, shift and capture, no spare on a chain
     - 16 chains of 841 or 842, ``make scan-shift`` and ``make scan-capture``
       pass
   * - router and DRC
     - no violation
     - 0 and 0
   * - equivalence, final netlist to RTL
     - proved
     - proved, with the gate copies checked and folded
   * - coverage, mutants
     - 90% lines and branches, 26 of 30 mutants and 14 of 20 control mutants
     - 100% and 100%, 100% and 85%
   * - hand-off views
     - GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC
     - ``views/``, LEF as release 1.2's, load check passes
   * - spare islands
     - 64 of 15 cells and 2 ties, 1,088 cells, every register within 15 um
       (``make check-floorplan-final``)
     - 1,088 by name, 12.8 um at most
   * - SLVT cells
     - at most 6,797 (``make vt-share``)
     - 3,304, 5.06% (5,338)
   * - mean register arrival at SS
     - at most 244 ps (``make clock-report``)
     - 234.0 ps (241.4)
   * - register skew at SS
     - at most 22 ps over all registers
     - 20.3 ps (22.0), by region 12.9, 12.8 and 20.3 ps
   * - power at TT
     - at most 196.6 mW, release 1.2 plus 1.0 mW
     - 195.6 mW (195.6), spare cells 0.03 mW (``make power-budget``)
   * - recovery targets of release 1.2
     - hold buffers 1,500 (300 on SRAM pins), power 192.6 mW, logic 62.0, clock
       13.0, 20 ps skew in each region
     - **3,080 (1,225)**, **195.6**, **65.1**, **13.7 mW**, **20.3 ps** in the
       south-west

The regions of the skew row are the north-west, the south-east and the
south-west, in that order.

1.3 smr_1500 at 1.5 GHz
-----------------------

The figures come from run 035, in the same form as section 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - measured
   * - clock, setup at SS 0.63 V 100 C
     - 666.6 ps, 22 ps uncertainty, 5% OCV, at least +10 ps
     - +12.9 ps (+14.1)
   * - hold at SS and FF
     - 8 ps uncertainty
     - +5.7 ps (FF), +20.4 ps (SS)
   * - scan shift
     - 200 MHz
     - +2,650 ps setup, +5.7 ps hold
   * - row-sweep loops at SS
     - met, SLVT share reported
     - +11.8 to +16.7 ps, 12.1 to 13.5% SLVT
   * - placed cells
     - about 78,000 (ceiling 156,000)
     - 66,027 (57,995 synthesized), 1,088 of them spare
   * - static IR drop
     - 3% per rail, the block's own share 2.25%
     - 1.17% VSS, 1.29% VDD
   * - scan, router and DRC, equivalence, views
     - as for ``smr``
     - pass, 0 and 0, proved, ``views/smr_1500/`` with its load check
   * - spare islands
     - as for ``smr``
     - 1,088 by name, 12.8 um at most
   * - SLVT cells
     - at most 11,131
     - 6,726, 10.19% (9,937)
   * - mean register arrival at SS
     - at most 255 ps
     - 240.2 ps (243.9)
   * - register skew at SS
     - at most 22 ps over all registers
     - 21.2 ps (20.5), by region 16.8, 21.1 and 20.0 ps
   * - power at TT
     - at most 218.6 mW
     - 217.4 mW (217.6), spare cells 0.04 mW
   * - recovery targets of release 1.2
     - hold buffers 1,800 (300 on SRAM pins), power 213.7 mW, logic 69.0, clock
       14.0, 20 ps skew in each region
     - **2,934 (1,143)**, **217.4**, **72.6**, **15.2 mW**, **21.1 ps** in the
       south-east

2 Release 1.3.1
===============

Release 1.3.1 is the first metal-only change, ``smr_1500_eco1``, a script and a
change list (``eco/smr_1500_eco1.txt``) on the grade's release 1.3 database. It
puts the spare delay cell of island 18 into the path of the grade's input of least
hold margin at FF, ``s_axis_tdata[64]``, and reroutes only the nets that it
touched. In release 1.3's own views no input was under the 10 ps target any more
(least 11.32 ps), so the change took the least one, by the rule of its list
generator. The chip reloads the grade's netlist, both SPEF files, both Liberty
views and the GDS (Noakhali-SMR Integration Notes, section 14). The release was
signed off in the run of section 1.1.

The figures come from run 036, against release 1.3 of the grade (run 035).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - measured
   * - sign-off
     - SIGNOFF PASS with ``[frozen]``: base layers, placement, pins, pin order,
       outline, logic, clock tree, and M8 to M9
     - SIGNOFF PASS, 30 checks, frozen 10 of 10 items
   * - metal-only
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0, with 1 spare delay cell used and 4 nets rerouted
   * - LEF
     - byte for byte release 1.3's (``make change-lef``)
     - equal
   * - input hold margin at FF
     - at least 10 ps at every input (``make abstract-check``, with 1% of the
       arc on top)
     - 11.44 ps least (``s_axis_tdata[30]``), ``s_axis_tdata[64]`` from 11.32 to
       58.70 ps
   * - every arc within its budget at SS and FF
     - load check on the change's views
     - pass, ``s_axis_tdata[64]`` keeps 78.1 ps of setup at SS
   * - closure rules of release 1.3
     - setup +10 ps, SLVT, drop, arrival, skew
     - +12.9 ps, 6,726 SLVT, 1.29% VDD, 1.17% VSS, 240.2 ps, 21.2 ps

Power and every figure that involves the SRAM macros, in this section and in
section 1, rest on the macros' typical-only timing view and on the specification's
power estimate (1.0 mW a macro at 1.35 GHz, 1.11 mW at 1.5 GHz), so they are
estimates.

Releases 1.3 and 1.3.1 closed the spare islands in both grades, counted by name
with their reach to every register in both final layouts and refused when an
island is taken out or a spare renamed. The spare flip-flops are clocked through
their gates on the tree's leaves and kept off every scan chain, and the shift run
holds the chains' lengths. Both grades meet the closure rules of release 1.2
(setup floor, SLVT count, drop, mean arrival and skew over all registers), with
power within 1.0 mW of release 1.2. The metal-only change stage has its own
configuration with ``[frozen]``, views and load check, and CI builds the change
too. The recovery targets of release 1.2 that release 1.3 still misses stand in
``signoff/pending``.

3 Release 1.4
=============

``smr_l1`` is ``smr`` at ``LANES`` = 1 behind a top of its own with a 128-bit cost
stream and a 16-bit label stream, 8 SRAM macros and a rectangular outline of
120.744 x 97.200 um, for a SoC that needs one 128-pixel tile row every 136 cycles
(Noakhali-SMR Specification, section 20, and Noakhali-SMR Interface, section 11).
Release 1.4 handed it off with the views in ``views/smr_l1/`` (GDS, LEF, Liberty at
SS and FF, netlist, SPEF, SDC and the loop report, each compared with a rebuild by
sign-off), the integration notes (Noakhali-SMR Integration Notes, section 15) and
the layout pictures below. The outline is a locked limit. ``make GRADE=smr_l1``
builds it with the shared flow library, which takes the design's settings folder
(``flow/smr_l1``) from make and stops without it.

.. image:: ../doc/smr_l1_placement.png
   :width: 420px
   :alt: placed smr_l1 by unit

.. image:: ../doc/smr_l1_layout.png
   :width: 320px
   :alt: routed smr_l1 layout

3.1 Sign-off
------------

One ``make signoff`` on a clean checkout of commit b9fc83e beside the locked files
built all four layouts and signed them off in 95 minutes. It gave **SIGNOFF PASS**
for ``smr`` (29 checks), ``smr_1500`` (29), ``smr_1500_eco1`` (30) and ``smr_l1``
(29, the locked outline and the rebuilt views included), with every project check
passing and the released layouts equal to their sums. The derivative's layout
there equalled run 041's, and its final DEF, netlist and GDS then joined
``signoff/released_layouts.sha256``. The released grades' figures equalled those
of runs 034 to 036.

CI (``.ci/run``) passed on a clean checkout of commit c36a8e8, which holds the
derivative's sums, in 1,508 s (25 minutes). It built all four layouts with their
checks, ran the check cases and found the 12 released files equal to their sums.

3.2 smr_l1
----------

The figures come from run 041, which the release run (run 045) repeated exactly.
Run 040's figure is in parentheses where it is compared.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - measured, run 041 (run 040)
   * - setup at SS
     - at least +10 ps
     - +19.1 ps (+19.0)
   * - hold at SS, TT and FF
     - met
     - +29.8, +17.7, +10.2 ps (+38.3, +21.8, +13.5)
   * - scan shift
     - 200 MHz
     - +2,581 ps setup, +10.2 ps hold
   * - port budgets
     - 296, 370 and 333 ps
     - met, every arc within its limit at SS and FF (``make abstract-check``)
   * - input hold margin at FF, Liberty view
     - at least 10 ps plus 1% of the arc
     - 14.33 ps, ``s_axis_tdata[47]`` (20.73)
   * - hold buffers
     - at most 1,800
     - 1,713, 507 on SRAM pins (2,421)
   * - SLVT cells
     - at most 25% of logic cells, at most 1,846
     - 1,846, 5.6%
   * - row-sweep loops at SS
     - met, SLVT share reported
     - +19.7 and +12.5 ps, 4.5 and 5.1% SLVT
   * - register skew at SS
     - at most 22 ps over all registers
     - 16.5 ps, mean arrival 200.2 ps
   * - power at TT
     - at most 102 mW
     - 97.8 mW (97.9), SRAM group 65.4, logic 32.5
   * - static IR drop
     - within 2.25% per rail
     - 1.05% VDD, 0.91% VSS
   * - router and DRC
     - no violation
     - 0 and 0, seeds 1 to 4 clean as well
   * - throughput
     - one row every 136 cycles
     - 136
   * - die area
     - 11,736.0 to 11,736.5 um²
     - 11,736.3 um²
   * - placed cells
     - ceiling 60,000
     - 33,077 (29,087 synthesized), 510 spare
   * - coverage, mutants
     - 90% lines and branches, 26 of 30 mutants and 14 of 20 control mutants
     - 100% and 100%, 30 of 30 and 17 of 20

The hold margin of every input is held on the inputs' own paths. The ECO stage
keeps 10 ps, lowers the inputs' minimum delay by 2 ps for hold repair alone, and
puts one delay buffer in front of each end under the margin (7 buffers). This
replaces the stage's hold repair, which had padded ends that met the margin until
its buffer cap (715 buffers in run 040). The abstract check loads the views with
test blocks abutting the west and south edges, and refuses a pin on the north edge.
The work is recorded in Runs 041 to 045: hand-off of smr_l1, release 1.4, with the
summary ``signoff_016_smr_l1.txt`` and the clock report ``clock_report_041.txt``.

Release 1.4 closed the locked outline, the flow library's settings folder from
make, the input hold margin on the inputs' own paths, the abstract check with its
neighbours on the west and south edges, the committed views with the loop report,
the integration notes, the placement picture, the SLVT line of the floorplan
checks over logic cells only, and the wider DRC and mutant draws. Three control
mutants of the default draw survive (17 of 20, the bar is 14), and six survive the
draws with seeds 1 and 2. By reading of the RTL none of them can change a port, and
they stand in ``signoff/pending``.

4 Release 1.3.2
===============

Release 1.3.2 is the metal-only change ``smr_eco1`` on ``smr``'s release 1.3. It
puts the spare delay cell ``spare_03_delay_0``, of an island beside the west port
channel, into the path of ``s_axis_tdata[13]``, the only input of ``smr`` whose
hold margin at FF was under 10 ps plus 1% of its arc, and routes the 3 nets that
it touched. The release also commits the text views of every released
configuration (LEF, Liberty, SDC and the loop report) and holds their GDS,
netlist and SPEF by sums, since none of these may be committed.

4.1 Sign-off
------------

One ``make signoff`` on a clean checkout of commit 039b33e beside the locked files
built all five layouts and signed them off in 7,183 s, each with its views, the
project's own checks, the drop share and the power budget:

- ``smr``: **SIGNOFF PASS**, 29 checks (run 047).
- ``smr_eco1``: **SIGNOFF PASS**, 30 checks, ``[frozen]`` with release 1.3's final
  DEF as start included (run 048).
- ``smr_1500``: **SIGNOFF PASS**, 29 checks (run 049).
- ``smr_1500_eco1``: **SIGNOFF PASS**, 30 checks (run 050).
- ``smr_l1``: **SIGNOFF PASS**, 29 checks (run 051).

Every configuration's ``rebuilt`` check passed on its eight text views, and the
final DEF with the built GDS, netlist and SPEF of the four earlier releases
equalled their sums (20 files). ``smr_eco1``'s five files from this run then
joined the sums. The figures of ``smr``, the grade, its change and the derivative
equal those of their releases above.

4.2 smr_eco1
------------

The figures come from run 048 and the load check of its views, against release 1.3
of ``smr`` (run 034).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - target
     - specification
     - measured
   * - sign-off
     - SIGNOFF PASS with ``[frozen]``: base layers, placement, pins, pin order,
       outline, logic, clock tree, and M8 to M9
     - SIGNOFF PASS, 30 checks, frozen 10 of 10 items
   * - metal only
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0; 1 spare delay cell used, 3 nets rerouted
   * - LEF
     - byte for byte release 1.3's (``make change-lef``)
     - equal
   * - input hold margin at FF
     - at least 10 ps plus 1% of the arc at every input (``make abstract-check``)
     - 13.34 ps least (``scan_in[10]``); ``s_axis_tdata[13]`` from 8.81 to 51.23 ps
   * - every arc within its budget at SS and FF
     - load check on the change's views
     - pass; ``s_axis_tdata[13]`` keeps 143.15 ps of setup at SS (249.69)
   * - setup at SS
     - at least +10 ps
     - +19.1 ps (+19.1)
   * - hold at SS and FF
     - met
     - +25.4 and +8.0 ps (the same)
   * - closure rules of release 1.3
     - SLVT count, drop, arrival, skew
     - 3,304 SLVT, 1.07% VDD and 1.15% VSS, 234.0 ps, 20.3 ps

The record is Runs 046 to 051: metal-only change on smr and the released views,
release 1.3.2, with the summaries ``signoff_021_smr_eco1.txt`` to
``signoff_026_release_smr_l1.txt``.

5 Release 1.3.3
===============

Release 1.3.3 is the functional change ``smr_eco2`` on ``smr_eco1``'s release
1.3.2. Inside a strip, a row held by a pause of the source leaves the block once
the sequencer has rested for 256 cycles with a return owed and no column at the
head, so a source may wait for a row's output before it sends the next row of the
strip (Noakhali-SMR Specification section 21). The change needs nine flip-flops on
an ungated clock, and the spare cells hold two, so it adds 44 cells on fill sites
with no start cell moved and takes new base layers.

5.1 Sign-off
------------

One ``make signoff`` on a clean checkout of commit f3e9cd9 beside the locked files
built all six layouts and signed them off in 10,225 s, each with its
views, the project's own checks, the drop share and the power budget:

- ``smr``: **SIGNOFF PASS**, 29 checks (run 053).
- ``smr_eco1``: **SIGNOFF PASS**, 30 checks (run 054).
- ``smr_eco2``: **SIGNOFF PASS**, 30 checks, ``[frozen]`` with release 1.3.2's
  final DEF as start included (run 055).
- ``smr_1500``: **SIGNOFF PASS**, 29 checks (run 056).
- ``smr_1500_eco1``: **SIGNOFF PASS**, 30 checks (run 057).
- ``smr_l1``: **SIGNOFF PASS**, 29 checks (run 058).

The released layouts and the built GDS, netlist and SPEF of the five earlier
releases equalled their sums (25 files), and ``smr_eco2``'s five files from this
run then joined the sums.

5.2 smr_eco2
------------

The figures come from run 055, the change's own checks of the same build and the
load check of its views, against release 1.3.2 (run 048).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - target
     - specification
     - measured
   * - sign-off
     - SIGNOFF PASS with ``[frozen]``: placement, pins, pin order, outline, clock
       tree but for the added flip-flops, and M8 to M9; equivalence with the
       resynthesized patched RTL, RTL check against the patched RTL
     - SIGNOFF PASS, 30 checks, frozen 9 of 9 items
   * - cells
     - no start cell moved; added cells on fill sites
     - 44 added, 0 moved, removed or resized; 3 spare cells used
   * - function
     - every port equal to ``smr_eco1``'s cycle for cycle on the locked scenarios,
       but after a flush; the held scenario bit-exact against the model
     - lock-step 12 of 12, no flush; scenario ``held`` passes at RTL, on the
       final netlist and in sign-off's gate-level runs
   * - ``FIGURE row_cycles``
     - 136
     - 136
   * - coverage and mutants on the patched RTL
     - 90% lines and branches, 85% of mutants, 70% of control
     - 100% and 100%, 100% and 85% (17 of 20 control)
   * - LEF
     - byte for byte release 1.3's (``make change-lef``)
     - equal
   * - input hold margin at FF
     - at least 10 ps plus 1% of the arc at every input
     - 12.91 ps least (``scan_in[10]``)
   * - every arc within its budget at SS and FF
     - load check on the change's views
     - pass
   * - setup at SS
     - at least +10 ps
     - +19.1 ps (+19.1)
   * - hold at SS and FF
     - met
     - +25.6 and +8.0 ps (+25.4 and +8.0)
   * - power at TT
     - at most 196.6 mW
     - 195.6 mW (195.6)

The record is Runs 052 to 058: functional change for the held row, release 1.3.3,
with the summaries ``signoff_027_release_smr.txt`` to
``signoff_032_release_smr_l1.txt``.

6 Releases 1.3.4 and 1.4.1
==========================

The shift SDC held ``scan_en`` by case analysis, so its tree was timed in no mode.
It now times ``scan_en`` as an input with 40% of the shift period. Every layout of
releases 1.3 to 1.4 misses hold into the SE pins that the flow left on the port
net, with no buffer at the pin. Release 1.3.4 mends the tree on metal in both grades
(``smr_eco3`` on ``smr_eco2``, ``smr_1500_eco2`` on ``smr_1500_eco1``), and release
1.4.1 in the derivative (``smr_l1_eco1`` on ``smr_l1``). Each puts a spare buffer
and the spare delay cell of the island beside the pin in front of the tree, and
moves the SE pins of the port net to their neighbours' leaf net. The four-state
reset check now runs on each configuration's own RTL and top.

6.1 Sign-off
------------

Every configuration was signed off again by ``make signoff-grade``, one at a time,
in a checkout beside the locked files with an empty home folder, each with its
views, the project's own checks, ``make scan-enable``, the drop share and the
power budget. Runs 060 to 062 began on commit 6abdb1d, and the checkout moved to
commit 791a47c, which adds the released sums and changes documents only, during
run 062.

- ``smr``: SIGNOFF OPEN, 27 checks passing, open on ``scan_en`` hold in shift and
  the port buffer of ``scan_en`` (run 060).
- ``smr_eco1``: SIGNOFF OPEN, 28 checks passing, on the same two rows (run 061).
- ``smr_eco2``: SIGNOFF OPEN, 28 checks passing, on the same two rows (run 062).
- ``smr_1500``: SIGNOFF OPEN, 27 checks passing, on the same two rows (run 063).
- ``smr_1500_eco1``: SIGNOFF OPEN, 28 checks passing, on the same two rows
  (run 064).
- ``smr_l1``: SIGNOFF OPEN, 27 checks passing, on the same two rows (run 065).
- ``smr_eco3``: **SIGNOFF PASS**, 30 checks, ``[frozen]`` with release 1.3.3's
  final DEF as start included (run 066).
- ``smr_1500_eco2``: **SIGNOFF PASS**, 30 checks, ``[frozen]`` with release
  1.3.1's final DEF as start included (run 067).
- ``smr_l1_eco1``: **SIGNOFF PASS**, 30 checks, ``[frozen]`` with release 1.4's
  final DEF as start included (run 068).

The six earlier releases took 7,561 s and the three changes 4,199 s. The released
layouts and the built GDS, netlist and SPEF of every configuration equalled their
45 sums, and the clean CI of commit 791a47c built them equal as well.

6.2 scan_en in shift
--------------------

The table gives sign-off's worst ``scan_en`` hold in shift at SS and FF and the
worst setup at SS, and ``make scan-enable``'s worst hold at SS and FF of the
flip-flops' SE pins and of the clock gates' test enables, from the runs above (ps).

==============  ======  ======  =======  ======  ======  =====  =====
Configuration   Hold    Hold    Setup    SE      SE      Gate   Gate
                SS      FF      SS       SS      FF      SS     FF
==============  ======  ======  =======  ======  ======  =====  =====
smr             -53.2   -32.7   2,129.9  -49.8   -35.6   291.4  168.9
smr_eco1        -53.2   -32.7   2,129.9  -49.8   -35.6   291.4  168.9
smr_eco2        -53.0   -32.5   2,130.1  -49.8   -35.6   291.4  168.9
smr_eco3        +25.6   +8.0    2,045.3  +90.1   +48.4   368.3  215.3
smr_1500        -43.6   -26.9   1,997.9  -45.9   -30.3   418.0  244.2
smr_1500_eco1   -43.6   -27.6   1,997.9  -45.9   -30.3   418.0  244.2
smr_1500_eco2   +20.4   +5.7    1,916.7  +103.7  +57.2   496.1  281.8
smr_l1          -42.4   -29.8   2,063.4  -41.9   -29.1   386.5  216.2
smr_l1_eco1     +29.8   +10.2   1,957.1  +81.7   +39.0   480.4  264.1
==============  ======  ======  =======  ======  ======  =====  =====

In the changes sign-off's worst shift hold is a scan chain link, not a
``scan_en`` path.

6.3 The changes
---------------

The figures come from runs 066 to 068 against their starts (runs 062, 064 and 065).

==========================  ==============  ==============  ==============
Figure                      smr_eco3        smr_1500_eco2   smr_l1_eco1
==========================  ==============  ==============  ==============
sign-off                    PASS, 30        PASS, 30        PASS, 30
frozen, 10 items            pass            pass            pass
cells added, moved          0, 0            0, 0            0, 0
spare cells used            2               2               2
nets routed again           5               5               5
LEF                         start's         start's         start's
setup at SS                 +19.1 (+19.1)   +12.9 (+12.9)   +19.0 (+19.1)
hold at FF                  +8.0 (+8.0)     +5.7 (+5.7)     +10.2 (+10.2)
power at TT, mW             195.6 (195.6)   217.4 (217.4)   97.8 (97.8)
least input hold margin FF  12.79           11.44           13.47
integration SDC shift       0.00 ps         0.00 ps         0.92 ps at FF
==========================  ==============  ==============  ==============

The margins of inputs are those of the load check on each change's views, and
the SDC line gives the largest move of a port delay against the start's views.

The record is Runs 059 to 068: scan enable timed in shift, releases 1.3.4 and
1.4.1, with the summaries ``signoff_033_smr_shift.txt`` to
``signoff_041_smr_l1_eco1.txt``.
