Runs 059 to 068: scan enable timed in shift, releases 1.3.4 and 1.4.1
=====================================================================

The shift SDC held ``scan_en`` at 1 by case analysis, and the functional SDC holds
it at 0, so its input delay was void in both modes. The path from the pin through
its buffer tree to the 13,470 SE pins and 20 clock gate test enables of ``smr``
(the 14 gates of the RTL and 6 copies that the layout makes; 6,841 and 10 in
``smr_l1``, nine more SE pins in ``smr_eco2``) was timed in no
mode, and so were the integration shift SDC files. In scan test ``scan_en`` falls
after the last shift edge and the capture edge follows one shift period later, so
a late branch, or an early one against a late clock leaf, makes good dies fail.

The four-state reset check also read ``design.json`` in every configuration, so
``smr_eco2``'s sign-off ran it on the released sequencer and ``smr_l1``'s on
two-lane ``smr``.

Constraints
-----------

``constraints/shift.sdc`` times ``scan_en`` with the other ports: 2.0 ns of maximum
and 0 of minimum input delay from the mean arrival. The functional SDC keeps its
case analysis and its reason, because that mode holds ``scan_en`` at 0, and it was
not edited, since every layout stage reads it. The integration shift SDC of every
configuration was rebuilt. Its Liberty views and functional SDC did not change.

``make scan-enable`` walks the tree from the pin through buffers and inverters,
holds every SE pin of a scan flip-flop or clock gate outside it to a tie cell, and
reports the worst setup and hold of the flip-flops and of the gates at SS and FF,
one session a corner, on the final DEF and SPEF. It fails on an untimed check and
on a miss that ``signoff/pending`` does not list. Its cases fail with the old case
analysis (``26940 checks of 13470 flop SE pins are untimed at SS``) and with
``smr``'s miss unlisted, and pass with it listed. A first version hid every
listed row behind a variable that the tree walk reused, so that the listed miss
of ``smr`` failed in the release run; commit 6abdb1d mends it and adds the case.

The released layouts in shift (run 059)
---------------------------------------

Sign-off's timing groups ran on each released layout in the work tree with the
new shift SDC (``--only timing``). Every layout misses hold into the SE pins on
the port net and fails ``port_buffers``::

    fail hold/shift/SS: -0.053169 ns (at least 0), scan_en to g_lane[0].u_lane.u_down.cost_two[9]$_DFF_P_/SE; 1 of 41666 endpoints miss, by 0.05317 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.042449 ns (at least 0), scan_en to u_core.u_sequencer.tag_lanes[6][0]$_DFFE_PP_/SE; 29 of 21151 endpoints miss, by 0.2295 ns in all

The cause is in the layout flow. Its stages read the functional SDC alone, in which
``scan_en`` is constant, so ``buffer_ports`` gave the pin no buffer and the repair
that built the tree left one or two SE pins on the port net (``cost_two[9]`` in
``smr``, ``top_three[0]`` and ``top_three[3]`` in ``smr_1500``, ``tag_lanes[6][0]``
in ``smr_l1``). Nothing timed the tree's hold. In ``smr`` the other leaves keep 0 to
4 ps at FF, and in ``smr_l1`` 28 SE pins of the first leaf net, one buffer from the
pin, miss by up to 9 ps at SS. The clock gates sit early in the clock tree and keep
over 168 ps.

Repair
------

The layouts are frozen, so each line takes a metal-only change on its latest
release, through the project's change stage (``flow/lib/metal_eco.tcl``) and a
hand-written list: ``eco/smr_eco3.txt`` on ``smr_eco2``, ``eco/smr_1500_eco2.txt``
on ``smr_1500_eco1`` and ``eco/smr_l1_eco1.txt`` on ``smr_l1``. Each frees a spare
``BUFx2_ASAP7_75t_L`` and the spare ``HB2xp67_ASAP7_75t_L`` of the island beside the
pin (island 04, 9.7 and 10.5 um away, in both grades; island 02, 10.3 and 12.6 um,
in the derivative), puts them between the pin and the tree's roots, and moves the
SE pins of the port net to the leaf net of their nearest neighbours (``net135``,
``net284``, ``net2``). Each stage touched five nets and added two::

    metal eco: 10 connections changed, 2 spare cells used (spare_04_buf_0, spare_04_delay_0), 2 nets added
    metal eco: 5 nets touched (eco3_scan_en_buffered, eco3_scan_en_delayed, net135, scan_en, spare_04_tie_low)

The buffer and delay cell add about 88 ps at SS and 55 ps at FF ahead of every SE
pin, against more than 1.9 ns of setup slack. The figures of ``make scan-enable``
in the work tree, worst of the flip-flops' SE pins, are these (ps).

=================  ==========  ==========  ==========  ==========
Layout             hold SS     hold FF     setup SS    setup FF
=================  ==========  ==========  ==========  ==========
smr, eco1, eco2    -49.8       -35.6       2,119.3     2,465.4
smr_eco3           +90.1       +48.4       2,031.4     2,410.5
smr_1500, eco1     -45.9       -30.3       2,045.7     2,412.4
smr_1500_eco2      +103.7      +57.2       1,961.8     2,367.1
smr_l1             -41.9       -29.1       2,049.0     2,439.7
smr_l1_eco1        +81.7       +39.0       1,939.2     2,382.9
=================  ==========  ==========  ==========  ==========

The report reads the flow's SPEF and sign-off extracts afresh, so sign-off's hold
figures differ by a few ps: -53.2 ps at SS against -49.8 in ``smr``, and sign-off
counts one miss at FF where the report counts three, the other two at -0.1 ps.

The changes keep the LEF byte for byte (``make change-lef``) and the integration
SDC of ``smr_eco3`` and ``smr_1500_eco2``. Those of ``smr_l1_eco1`` move by at most
0.30 ps at SS and 0.92 ps at FF, as the mean arrival moves by 0.13 and 0.08 ps and
another register stands nearest it. The least input hold margins at FF are 12.79 ps
(``scan_in[10]``), 11.44 ps (``s_axis_tdata[30]``) and 13.47 ps
(``s_axis_tdata[47]``), and each change's margin case, that input made 5 ps
thinner in its own views, is refused.

Sign-off (runs 060 to 068)
--------------------------

Every configuration was signed off by ``make signoff-grade`` (the derivative by
``make signoff-derivative``), one at a time, in a checkout beside the locked files
with an empty home folder, with ``--record``. Runs 060 to 062 began on commit
6abdb1d. The checkout then moved to commit 791a47c, which adds the released sums and
changes documents only, during run 062, and runs 063 to 068 ran on it. The six
earlier releases took 7,561 s and the three changes 4,199 s.

The table gives the verdict, sign-off's worst hold in shift at SS, TT and FF and
worst setup in shift at SS, and ``make scan-enable``'s worst hold of the
flip-flops' SE pins and of the clock gates' test enables at SS and FF (ps). In the
changes sign-off's worst shift hold is no longer a ``scan_en`` path but the
functional mode's worst (scan chain links), and its worst shift setup is still
``scan_en`` to ``g_lane[1].u_lane.u_belief.second[6]`` in smr's line.

===  =============  =======  =====  =====  =====  =======  ======  =====  =====  =====
Run  Configuration  Verdict  Hold   Hold   Hold   Setup    SE      SE     Gate   Gate
                             SS     TT     FF     SS       SS      FF     SS     FF
===  =============  =======  =====  =====  =====  =======  ======  =====  =====  =====
060  smr            OPEN     -53.2  -42.6  -32.7  2,129.9  -49.8   -35.6  291.4  168.9
061  smr_eco1       OPEN     -53.2  -42.6  -32.7  2,129.9  -49.8   -35.6  291.4  168.9
062  smr_eco2       OPEN     -53.0  -42.2  -32.5  2,130.1  -49.8   -35.6  291.4  168.9
063  smr_1500       OPEN     -43.6  -35.8  -26.9  1,997.9  -45.9   -30.3  418.0  244.2
064  smr_1500_eco1  OPEN     -43.6  -35.0  -27.6  1,997.9  -45.9   -30.3  418.0  244.2
065  smr_l1         OPEN     -42.4  -34.8  -29.8  2,063.4  -41.9   -29.1  386.5  216.2
066  smr_eco3       PASS     +25.6  +15.5  +8.0   2,045.3  +90.1   +48.4  368.3  215.3
067  smr_1500_eco2  PASS     +20.4  +10.3  +5.7   1,916.7  +103.7  +57.2  496.1  281.8
068  smr_l1_eco1    PASS     +29.8  +17.7  +10.2  1,957.1  +81.7   +39.0  480.4  264.1
===  =============  =======  =====  =====  =====  =======  ======  =====  =====  =====

Each OPEN verdict is on the rows ``GRADE:slack:hold/shift/*`` and
``GRADE:electrical:port_buffers`` of ``signoff/pending`` alone, with 27 checks
passing in the released grades and 28 in the changes, which add ``frozen``. The
functional figures of runs 060 to 065 equal those of release 1.3.3's run: setup +19.1,
+12.9 and +19.1 ps at SS and hold +8.0, +5.7 and +10.2 ps at FF in ``smr``, the
grade and the derivative. Sign-off now times 69,934 endpoints in ``smr`` against
56,444, because the shift mode's paths through the scan multiplexers and from
``scan_en`` count, and counts one exception, the functional case analysis.

The three changes pass every check, ``frozen`` on all ten items against their
starts (base layers, placement, pins, pin order, outline, logic, clock tree, M8, V8
and M9), ``rebuilt`` on their eight committed views, the LEF comparison and the
margin case. Against their starts (runs 062, 064 and 065) setup at SS stays
+19.1, +12.9 and +19.0 ps (+19.1 in ``smr_l1``), hold at FF +8.0, +5.7 and
+10.2 ps, power at TT 195.6, 217.4 and 97.8 mW and the static drop 1.07 and 1.15%,
1.29 and 1.17%, and 1.05 and 0.91% on VDD and VSS. ``make scan-enable`` of the
release build gave the same figures as the work tree. ``make released-sums`` in
the same checkout found all 45 files equal, among them the changes' 15.

Four-state check
----------------

``tools/xcheck.sh`` takes the design description of the configuration, reads its
top and files and picks the bench by the top. ``smr_l1`` has a bench of its own
ports, ``tb/smr_l1_xcheck_tb.sv``, beside the locked benches, with lanes 01 for its
strip and lanes 11 for the illegal beat. ``make GRADE=smr_eco2 xcheck`` runs on the
patched copies under ``build/smr_eco2/rtl``, and the derivative's sign-off and CI
now run the check. Each of the three passes with ``1882 cycles checked, 256 output
beats``. The case that drops the reset of ``held`` from the patched sequencer
fails with ``sts_busy unknown in 300 cycles, first at cycle 4``, and the released
output-valid case fails on ``smr_l1`` as on ``smr``.

CI
--

CI builds the three changes beside their starts' chains and runs their stage,
``make scan-enable``, the equivalence, the LEF comparison and the summed views,
runs the four-state check of ``smr_eco2`` and ``smr_l1`` and the new cases, and
compares 45 released files. A clean checkout of commit 791a47c with an empty home
folder passed while runs 061 and 062 shared the machine::

    65 passed, 0 failed
    released-sums: PASS, 45 files equal their releases
    real    34m48.907s

That is 289 s over the 30-minute aim, with the machine shared. A clean checkout
of commit cb888b4, the last with a change that CI reads, passed with the machine
to itself in 1,798 s::

    65 passed, 0 failed
    released-sums: PASS, 45 files equal their releases
    real    29m58.310s

Not checked
-----------

The layout flow still builds the scan enable tree in the functional mode only. A
new layout of any configuration would need the pin buffered and the tree's hold
repaired in shift, and no flow change for it was made, because every released
layout is frozen. The scan shift and capture simulations run without delays, so
they do not see the ``scan_en`` timing. The changes' DRC deck ran on its default
draw of windows.
