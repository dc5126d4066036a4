Runs of the smr layout
======================

The smr block was taken from placement to a routed database and GDS on
ASAP7 at a period of 740.7 ps. The table below gives one row for each run
that decided something. Setup slack is at SS, hold slack at FF, both in ps.
Overflow is the count of global-route edges over their adjusted capacity,
and the DRC count is the router's. Area is the standard-cell and macro area
that the layout tool reports. From run 008 on, the overflow column gives
the edges after the first global route and those left at the start of
detailed routing.

=====  ======================  ===========  ======  ======  =====  =========  ====  ==========
Run    Name                    Stage        WNS     TNS     Hold   Overflow   DRC   Area (um2)
=====  ======================  ===========  ======  ======  =====  =========  ====  ==========
000    placement as found      place        -17.6   -30.5   n/a    n/a        n/a   14497
001    setup repair at place   place        +42.2   0       n/a    n/a        n/a   14567
002    SRAM clocks on leaves   cts          +29.7   0       +9.8   n/a        n/a   15526
003    SRAM clock buffers      cts          +30.9   0       +9.9   n/a        n/a   15320
004    first route             sign-off     +21.6   0       +3.7   25         0     15388
005    port buffers            sign-off     +19.4   0       +5.2   24         0     15399
006    RTL freeze, whole run   sign-off     +37.5   0       +6.7   77         0     15343
007    mutants, bench          sign-off     n/a     n/a     n/a    n/a        n/a   n/a
008    SRAM channels           route        +24.4   0       +7.4   40 / 22    0     15345
009    scan order by leaf      cts          +25.0   0       +10.0  n/a        n/a   15076
010    clock trunk             final        +20.3   0       +9.8   78 / 41    0     15060
011    SRAM clock by gate      final        +20.3   0       +9.7   69 / 44    0     15084
012    SRAM grid M6 pitch      final        +23.4   0       +9.3   33 / 9     0     15090
013    clean checkout, whole   sign-off     +33.6   0       +8.3   33 / 9     0     15090
014    same, committed again   sign-off     +33.6   0       +8.3   33 / 9     0     15090
015    trunk roots merged      final        +14.1   0       +9.8   41 / 15    0     15045
016    lane 0 down SRAMs MY    route        +18.4   0       +9.5   622 / 537  n/r   n/r
017    down rows 8.64 apart    route        +14.2   0       +9.1   28 / 20    0     n/r
018    clean checkout, whole   sign-off     +16.9   0       +9.3   41 / 15    0     15045
019    SRAM clock buffers      sign-off     +28.0   0       +9.4   14 / 7     0     15052
020    clean checkout, whole   sign-off     +28.0   0       +9.4   14 / 7     0     15052
021    release at 666.6 ps     timing       -51.6   -20852  n/a    n/a        n/a   15052
022    grade, first build      sign-off     +20.2   0       +8.5   24 / 6     0     15174
023    clocks off row ends     final        +16.6   0       +9.9   n/r        n/r   15156
024    clock cells on straps   final        +12.4   0       +8.8   26 / 18    0     15168
025    grade, whole run        sign-off     +21.8   0       +7.6   26 / 18    0     15168
026    grade, clean checkout   sign-off     +21.8   0       +7.6   26 / 18    0     15168
027    smr, clean checkout     sign-off     +28.0   0       +9.4   14 / 7     0     15052
028    grade, beside the lock  sign-off     +21.8   0       +7.6   26 / 18    0     15168
029    power budget, 1.1       power        n/a     n/a     n/a    n/a        n/a   n/a
030    clock tree of 1.2       final        +15.7   0       +9.9   14 / 3     0     14928
031    smr, clean checkout     sign-off     +22.3   0       +9.6   14 / 3     0     14928
032    grade, clean checkout   sign-off     +14.1   0       +8.4   64 / 16    0     15046
033    spare islands, grade    final        +9.3    0       +5.3   39 / 4     0     15144
034    smr 1.3, clean          sign-off     +19.1   0       +8.0   64 / 30    0     15060
035    grade 1.3, clean        sign-off     +12.9   0       +5.7   39 / 4     0     15144
036    change 1.3.1, clean     sign-off     +12.9   0       +5.7   n/a        0     15144
037    smr_l1 aspect 1.25      place        +53.1   0       n/a    2 / n/a    n/a   7400
038    smr_l1 first route      route        +13.9   0       +8.9   30 / 1     2458  7560
039    smr_l1 first pass       sign-off     +19.2   0       +9.2   30 / 1     0     7481
040    smr_l1 input hold       sign-off     +19.0   0       +13.5  30 / 1     0     7522
041    smr_l1 hand-off         sign-off     +19.1   0       +10.2  30 / 1     0     7481
042    smr 1.4, clean          sign-off     +19.1   0       +8.0   64 / 30    0     15060
043    grade 1.4, clean        sign-off     +12.9   0       +5.7   39 / 4     0     15144
044    change 1.4, clean       sign-off     +12.9   0       +5.7   n/a        0     15144
045    smr_l1 1.4, clean       sign-off     +19.1   0       +10.2  30 / 1     0     7481
046    smr_eco1 change         sign-off     +19.1   0       +8.0   n/a        0     15060
047    smr 1.3.2, clean        sign-off     +19.1   0       +8.0   64 / 30    0     15060
048    smr_eco1 1.3.2, clean   sign-off     +19.1   0       +8.0   n/a        0     15060
049    grade 1.3.2, clean      sign-off     +12.9   0       +5.7   39 / 4     0     15144
050    change 1.3.1, 1.3.2     sign-off     +12.9   0       +5.7   n/a        0     15144
051    smr_l1 1.3.2, clean     sign-off     +19.1   0       +10.2  30 / 1     0     7481
052    smr_eco2 change         sign-off     +19.1   0       +8.0   n/a        0     15067
053    smr 1.3.3, clean        sign-off     +19.1   0       +8.0   64 / 30    0     15060
054    smr_eco1 1.3.3, clean   sign-off     +19.1   0       +8.0   n/a        0     15060
055    smr_eco2 1.3.3, clean   sign-off     +19.1   0       +8.0   n/a        0     15067
056    grade 1.3.3, clean      sign-off     +12.9   0       +5.7   39 / 4     0     15144
057    change 1.3.1, 1.3.3     sign-off     +12.9   0       +5.7   n/a        0     15144
058    smr_l1 1.3.3, clean     sign-off     +19.1   0       +10.2  30 / 1     0     7481
059    scan_en in shift        sign-off     n/a     n/a     -53.2  n/a        n/a   n/a
060    smr, shift timed        sign-off     +19.1   0       +8.0   64 / 30    0     15060
061    smr_eco1, shift timed   sign-off     +19.1   0       +8.0   n/a        0     15060
062    smr_eco2, shift timed   sign-off     +19.1   0       +8.0   n/a        0     15067
063    grade, shift timed      sign-off     +12.9   0       +5.7   39 / 4     0     15144
064    change 1.3.1, shift     sign-off     +12.9   0       +5.7   n/a        0     15144
065    smr_l1, shift timed     sign-off     +19.1   0       +10.2  30 / 1     0     7481
066    smr_eco3 1.3.4          sign-off     +19.1   0       +8.0   n/a        0     15067
067    smr_1500_eco2 1.3.4     sign-off     +12.9   0       +5.7   n/a        0     15144
068    smr_l1_eco1 1.4.1       sign-off     +19.0   0       +10.2  n/a        0     7481
=====  ======================  ===========  ======  ======  =====  =========  ====  ==========

Runs 007 to 013 were made on the frozen RTL. Run 007 is a sign-off run of
the bench, coverage and mutant groups, ``007_mutants.rst``. Run 008,
``008_congestion.rst``, was judged at global route. Run 009,
``009_scan_order.rst``, at the clock tree stage. Runs 010 to 012 are
whole flow runs, recorded in ``010_clock_trunk.rst`` (clock trunk and SRAM
clocks) and ``012_sram_grid.rst`` (SRAM grid), with their final-stage slack
on extracted wires. Run 013 is the whole sign-off run of run 012's layout
from a clean checkout, ``013_clean_signoff.rst``, with its summary in
``signoff_004_clean.txt`` and the loop report excerpt in
``loop_report_012.txt``. Run 014 repeats it on the committed work,
``014_clean_repeat.rst``. Run 015, ``015_clock_roots.rst``, is a whole flow
run with the trunk's centre tap at equal distance from the regions and the
tree builder's root buffers merged into the region taps. Runs 016 and 017
are floorplan trials of the downward SRAM columns judged at the route
stage, ``016_downward_columns.rst``, and were not kept (n/r: not read).
Run 018 is the whole sign-off run of run 015's flow from a clean checkout,
``018_clean_signoff.rst``, with its summary in ``signoff_005_clean.txt``
and the loop report excerpt in ``loop_report_018.txt``. Run 019,
``019_sram_clock_buffers.rst``, spread the SRAM clock buffers over rows of
their own and ran sign-off's power, IR drop, slack and clock groups. Run 020
is the whole sign-off run of that flow from a clean checkout,
``020_clean_signoff.rst``, with its summary in ``signoff_006_clean.txt`` and
the loop report excerpt in ``loop_report_020.txt``. Its commit is the one
of release 1.0.

Runs 021 to 025 concern the 1.5 GHz grade ``smr_1500``, at 666.6 ps, and
its table rows give slack at that period. Run 021 timed release 1.0's routed
database at 666.6 ps without repair, and run 022 is the grade's first build
from the same RTL with sign-off's slack, electrical, power and IR-drop
checks, both in ``021_grade_budget.rst`` with their slack by unit. Runs 022
to 024 took the grade's static drop from 3.36% to 1.16%,
``023_grade_drop.rst``, with the final stage's slack in the table for runs
023 and 024 and sign-off's drop in the record. Run 025 is a whole sign-off
run of run 024's layout in the work tree, which passed every check but the
record, since ``runs/signoff.csv`` had no row of the grade yet. Runs 026
and 027 are the whole sign-off runs of both grades from a clean checkout of
commit bc40b29, the commit of release 1.1, and run 028 repeated run 026's
sign-off where the lock check could run, all in ``026_clean_signoff.rst``
with their summaries in ``signoff_007_clean_1500.txt`` and
``signoff_008_clean.txt`` and the grade's loop and clock reports in
``loop_report_026.txt`` and ``clock_report_026.txt``.

Runs 029 to 032 belong to release 1.2, which recovers power and area from
the clock tree and the hold fixing of both grades. Run 029,
``029_power_budget.rst``, split sign-off's power of release 1.1's layouts
by group and cell class and traced the grade's later tree. Run 030,
``030_clock_recovery.rst``, holds the three attempts at the tree, each a
whole flow of ``smr`` from the placed database; the row gives the kept
flow's final stage. Runs 031 and 032 are the whole sign-off runs of both
grades from a clean checkout of commit d7d2fce, beside the locked files,
in ``031_clean_signoff.rst`` with their summaries in
``signoff_009_clean.txt`` and ``signoff_010_clean_1500.txt`` and their
clock reports in ``clock_report_031.txt`` and ``clock_report_032.txt``.
Both passed (SIGNOFF PASS, 29 checks each).

Runs 033 to 036 belong to releases 1.3 and 1.3.1, which put spare islands
into both grades and make the first metal-only change on the grade. Run
033, ``033_spare_islands.rst``, holds the trials of the islands, their
clock and the ECO stage's leaf trim and SLVT return; its row gives the
grade's flow before the port budgets were read again in the ECO stage.
Runs 034 to 036 are the whole sign-off runs of ``smr``, the grade and the
change ``smr_1500_eco1`` from one ``make signoff`` on a clean checkout of
commit 7d7630a, beside the locked files, in ``034_clean_signoff.rst`` with
their summaries in ``signoff_011_smr.txt``, ``signoff_012_smr_1500.txt``
and ``signoff_013_smr_1500_eco1.txt`` and the clock reports in
``clock_report_034.txt`` and ``clock_report_035.txt``. The change has no
route stage of its own, so its overflow is not read.

Runs 037 to 039 belong to the one-lane derivative ``smr_l1`` (record
``037_derivative_first_pass.rst``). Run 037 is the placement of the first
netlist at the aspect that was chosen, one of four trials, with the
overflow of a global route of the placed trial; its area is the flow's
placed design area. Run 038 is the first route, which left 2,458 router
violations at the SRAM pins, and run 039 the first full pass with the fix,
through the ECO stage, GDS and a whole sign-off run (SIGNOFF PASS, summary
in ``signoff_014_smr_l1.txt``, clock report in ``clock_report_039.txt``).
Its area is sign-off's standard-cell and macro area. Run 040 raised the
ECO stage's hold margin of the derivative to 12 ps, so that every input keeps
its hold margin in the Liberty view (summary ``signoff_015_smr_l1.txt``,
clock report ``clock_report_040.txt``).

Run 041 belongs to release 1.4 of the derivative (record
``041_release_1_4.rst``). It is a whole ``make signoff-derivative`` in the
work tree after the flow library took the settings folder from make and the
ECO stage fixed the inputs' hold on their own paths with 10 ps of hold
(summary ``signoff_016_smr_l1.txt``, clock report ``clock_report_041.txt``).
Runs 042 to 045 are the whole sign-off runs of ``smr``, the grade, the
change and the derivative from one ``make signoff`` on a clean checkout of
commit b9fc83e, the commit of release 1.4, in the same record, with their
summaries in ``signoff_017_release_smr.txt`` to
``signoff_020_release_smr_l1.txt``. The released layouts equalled their
sums, and the derivative equalled run 041.

Runs 046 to 051 belong to release 1.3.2 (record ``046_release_1_3_2.rst``).
Run 046 is the whole sign-off run of the metal-only change ``smr_eco1`` on
``smr``'s release 1.3 in the work tree (summary ``signoff_021_smr_eco1.txt``).
Runs 047 to 051 are the whole sign-off runs of ``smr``, ``smr_eco1``, the
grade, its change and the derivative from one ``make signoff`` on a clean
checkout of commit 039b33e, the commit of release 1.3.2, with their
summaries in ``signoff_022_release_smr.txt`` to
``signoff_026_release_smr_l1.txt``.

Runs 052 to 058 belong to release 1.3.3 (record ``052_release_1_3_3.rst``).
Run 052 is the functional change ``smr_eco2`` on ``smr_eco1``'s release in the
work tree: its make targets and every sign-off group, run in parts with
``--only``. Runs 053 to 058 are the whole sign-off runs of ``smr``,
``smr_eco1``, ``smr_eco2``, the grade, its change and the derivative from one
``make signoff`` on a clean checkout of commit f3e9cd9, the commit of release
1.3.3, with their summaries in ``signoff_027_release_smr.txt`` to
``signoff_032_release_smr_l1.txt``.

Runs 059 to 068 time ``scan_en`` in scan shift and belong to releases 1.3.4
and 1.4.1 (record ``059_scan_enable.rst``). Run 059 is sign-off's timing
groups on each released layout in the work tree with the new shift SDC, and
the trial of the three metal-only changes; its hold column is ``smr``'s
``scan_en`` hold at SS. Runs 060 to 068 are the whole sign-off runs, by
``make signoff-grade``, of the six released configurations and of
``smr_eco3``, ``smr_1500_eco2`` and ``smr_l1_eco1``, one at a time in a checkout
beside the locked files, with their summaries in
``signoff_033_smr_shift.txt`` to ``signoff_041_smr_l1_eco1.txt``. From run 060
the hold column is that of the functional mode at FF. The shift figures of
each run stand in the record.

The ECO stage runs between detailed routing and the final stage from run
010 on (``eco_stage.rst``). The table gives its figures: the slack that it
reads on its own extraction, and its changes.

=====  =========  ========  =======  ========  =======
Run    Setup ps   Hold ps   Cells    Resized   Nets
=====  =========  ========  =======  ========  =======
010    +20.3      +9.8      0        0         0
011    +20.3      +9.7      0        0         0
012    +23.4      +9.3      0        0         0
013    +23.4      +9.3      0        0         0
014    +23.4      +9.3      0        0         0
015    +14.1      +9.8      0        0         0
018    +14.1      +9.8      0        0         0
019    +22.5      +9.8      0        0         0
020    +22.5      +9.8      0        0         0
022    +13.4      +9.0      0        0         0
023    +16.6      +9.9      0        0         0
024    +12.4      +8.8      0        0         0
025    +12.4      +8.8      0        0         0
026    +12.4      +8.8      0        0         0
027    +22.5      +9.8      0        0         0
031    +15.7      +9.9      178      554       5071
032    +12.9      +9.6      0        0         25
034    +14.9      +8.1      0        0         6557
035    +10.9      +5.3      0        11        11276
036    n/a        n/a       0        0         3
039    +11.5      +9.0      0        0         3288
040    +11.5      +9.0      715      30        4772
041    +11.5      +9.0      7        0         3302
046    n/a        n/a       0        0         3
052    n/a        n/a       44       0         61
=====  =========  ========  =======  ========  =======

From release 1.2 the stage also sizes early clock gates (three in each
grade) and recovers power: in run 031 it downsized 448 cells and returned
1,224 SLVT cells to LVT, 1,120 of them swapped in place, and in run 032 no
try of the recovery was kept. Cells counts added cells, and the 178 of run
031 are hold buffers.

From release 1.3 the stage also trims early leaf buffers and returns SLVT
cells with over 40 ps of slack to LVT in place: 3,165 cells swapped in run
034 and 5,400 in run 035. In run 036 the stage is the metal-only change,
which connects one spare cell and routes the 3 nets that it touched; sign-off
counts 4 rerouted nets against the start. In run 039 it returned 1,556 SLVT
cells of ``smr_l1`` to LVT in place (SLVT 3,402 to 1,846) and resized one
clock gate and three leaf buffers. In run 040 it also put 715 hold
buffers on the paths of 17 ends under its 12 ps hold margin and resized 30
cells; the repair had padded ends that met the margin up to its buffer cap.
In run 041 the derivative's stage kept 10 ps, held the inputs' own paths to
2 ps more, and put one delay buffer in front of each of the 7 ends under
that, in place of hold repair. In run 046 the stage is the metal-only
change on ``smr``, which connects one spare delay cell and routes the 3 nets
that it touched.

Its two trials on run 006's routed database, one with margins raised to
force work (1,222 buffers, 160 resized cells, 2,991 nets routed again, 0
router violations), are in ``eco_stage.rst``.
