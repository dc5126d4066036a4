Runs 052 to 058: functional change for the held row, release 1.3.3
=====================================================================

Release 1.3.3 lets a row held by a pause inside a strip leave the block. Inside a
strip the sequencer's next period must have F and R and starts only with a column
at the head of the input queue, so a source that waits for a row's output before
it sends the next row of the strip waits for ever. The change, ``smr_eco2``, is
made on ``smr_eco1``'s release 1.3.2 layout. The frozen RTL, the locked bench and
limits, and every released layout stay as they were; no released layout was placed
or routed again.

RTL and bench
-------------

``eco/smr_eco2_rtl.patch`` changes ``smr_sequencer.sv`` alone. It counts the
sequencer's consecutive rest cycles at step 0 with a return owed and no column at
the head (``rest_count``, 8 bits), clears ``has_forward`` at its register in the
256th (the flush), and sets ``held``, which suppresses the load of the pending
configuration at the next row's F-only start and keeps ``sts_busy`` high until
that period steps. In the flush cycle no column is at the head, so no step is
taken and only ``has_forward`` sees the flush.

``eco/smr_eco2_tb.patch`` adds the scenario ``held`` (``held_row`` then
``held_reset``, 68,869 cycles) to a copy of the locked bench, which keeps its
monitors. A waiting source sends each row once every output beat of the previous
one has left, for strips of 1 to 6 rows at lanes 11 and 01, and each row must
leave within a bound and at the exact cycle that the rules give (408 cycles after
its last input beat when it needs a flush). The scenario covers rests of W - 2 to
W + 200 cycles, rows arriving at steps 0, 68, 134 and 135 of the R-only period, a
long row whose dropped beats alone reach W, legal and illegal configuration beats
in the pause, back-pressure of 300 cycles in the R-only period and a full output
at a period start (no rest), resets at 12 points of the R-only period, the F-only
period after it and a rest, short rows of 1, 90 and 127 beats before a pause, and
a strip of one row. The released RTL fails it ("strip 2 row 0 held, 128 beats
still inside 424 cycles after its last input beat"), and so do seven faulty copies
of the patched sequencer (flush a cycle early, load not suppressed, busy without
``held``, ``held`` kept through reset, rest count not cleared, output stalls taken
as rest, ``held`` cleared at any step). A probe of the flush and the rest count
stands under an ``ifdef`` that the RTL runs set while the scenario was written;
pass and fail rest on the ports, the bench's counters and the model.

Sign-off holds a bench to twelve runs, so ``smr_eco2``'s bench list holds the
scenario and eleven locked runs. The twelfth, ``lane_costs``, runs on the patched
RTL in the lock-step run, and all twelve locked runs and both parts of the
scenario passed on the patched RTL in Verilator and in the simulator while the
scenario was written, with ``FIGURE row_cycles 136``.

Lock-step run
-------------

``make lockstep`` builds a wrapper with the released and the patched RTL side by
side, driven by the same inputs, under the unchanged locked bench, and compares
every output port in every cycle of the twelve locked scenarios. A difference
before the first flush fails, and a probe of the patched sequencer's ``flush``
names each case after one. No locked scenario flushes: the longest rest is 65
cycles (reset runs) against the 256 that a flush needs::

    reset_5             4071            65        0            -             -             0  PASS     -
    random_12          17749            63        0            -             -             0  PASS     -
    LOCKSTEP PASS: 12 of 12 scenarios, no flush

With W set to 8 the run names flushes in three scenarios, and fails when no flush
is allowed (case ``lockstep_hold_wait_8_no_flush``) or when the probe is cut from a
flush that still acts (case ``lockstep_unreported_flush``: "reset_5: 205 cycles
differ before any flush").

Netlist change and fallback
---------------------------

The change needs nine flip-flops that see every edge of a rest. Each spare island's
two flip-flops hang on the island's clock gate, and the gate on the nearest leaf of
its region. In ``smr_eco1``'s final DEF only island 36 hangs on an ungated leaf
(``clknet_leaf_3_clknet_region_se``); the other 63 hang on the lanes' forward,
return, write, read and downward gates, which stop with the steps. Two flip-flops
cannot hold an 8-bit count and a flag, so the spare flip-flops ran out and the
change is an all-layer change: 44 cells on fill sites (252 fill cells taken out), no
start cell moved, with new base layers.

``eco/smr_eco2.txt`` is written on ``smr_eco1``'s final netlist by its own nets:
the rest condition is an AND of the D nets of ``has_forward``, ``has_return`` and
``first_column`` and of ``_043613_``, the complement of ``column_ready_next``
(traced by the registers in its cone); the flush gates the D net of
``has_forward``; ``held`` reaches the load through ``_107261_`` (the load) and
``_107254_`` (the hold term of the forward penalties and the row count), the only
two gates where ``has_return_next`` enters the load cone; and ``sts_busy``'s D net
takes ``held`` behind the port reset. The nine flip-flops are named as the RTL's
registers, so that the proof pairs them, and hang on
``clknet_leaf_3_clknet_region_se``. A first layout hung them on island 36's gate,
enabled on metal: the layout's own timing clocked them, but the report scripts'
timer left them unclocked and the hold report failed, so they moved to the leaf
itself. Island 36's delay cell and both buffers lead the scan link into them.

``scripts/eco_netlist.py`` applies the list to ``smr_eco1``'s final netlist, and
the equivalence checker proves it equal to the patched RTL before the layout stage
(13 to 19 s). The layout stage places each added cell on the nearest fill sites
to its point, routes the 61 touched nets with the incremental global route and
the detailed router, and the final stage fills again.

Change timing and scan
----------------------

``make GRADE=smr_eco2 change-timing`` reports the worst setup at SS and hold at
FF of the paths through each cell of the change, and the clock arrival of each
added flip-flop (work tree, run 052)::

    eco2_rest_gate                       AND4x2_ASAP7_75t_L     setup SS    88.5 hold FF   61.4 ps
    u_sequencer.held$_DFF_P_             SDFHx1_ASAP7_75t_L     setup SS   346.6 hold FF   24.0 ps  clock 199.4/153.5 ps
    worst setup SS 88.5 ps, worst hold FF 24.0 ps, 47 cells

The added flip-flops' clock arrives at 197.9 to 199.4 ps at SS and 151.5 to
153.5 ps at FF, against a mean of 191.7 and 127.3 ps over all registers. The nine
flip-flops sit on scan chain 9 between ``u_input.entry_data[0][121]`` and
``u_input.entry_data[1][120]`` (positions 428 to 436 of 851); the other chains
hold 841 or 842. The floorplan, scan shift and scan capture checks read the change
list, count the nine as functional scan flip-flops (13,479 in all), name the
chain of each and hold the chains to the stated rule (10 at most 1 + 9).

Before and after
----------------

The table compares release 1.3.2 (run 048) with the change (work tree, run 052,
and the release run).

==========================================  ============  ============
Figure                                      1.3.2         1.3.3
==========================================  ============  ============
setup at SS                                 +19.1 ps      +19.1 ps
hold at FF                                  +8.0 ps       +8.0 ps
least input hold margin at FF (view)        13.34 ps      12.91 ps
input of least hold margin                  scan_in[10]   scan_in[10]
mean register arrival SS / FF               191.63/127.22 191.69/127.25
cells added, removed, moved, resized        0, 0, 0, 0    44, 0, 0, 0
power at TT, logic, clock tree and gates     195.6, 65.1,  195.6, 65.1,
                                            13.7 mW       13.7 mW
static drop, VSS                            1.15%         1.15%
register skew at SS, over all registers     20.3 ps       20.3 ps
router and DRC                              0 and 0       0 and 0
registers                                   13,470        13,479
LEF                                         release 1.3   release 1.3
==========================================  ============  ============

The margins of inputs are those of the load check on the Liberty views, the other
figures sign-off's. The worst setup through a cell of the change is 88.5 ps at
SS, through the rest and flush gates, and the worst hold 24.0 ps at FF, into
``held``. The LEF is byte for byte
release 1.3's (``make change-lef``), and every arc lies within its budget at SS
and FF. Sign-off counts 72 rerouted nets against the start, where the list touched
61; the difference was not traced. The change's margin case makes ``scan_in[10]``
5 ps thinner in the change's own views, and the load check refuses it::

    abstract_check: FAIL: input scan_in[10] hold is 101.88 ps, a margin of 7.91 ps to its budget of 109.79 ps at FF, under 11.02 ps
    change-margin-case: PASS, the thinner input is refused

The integration SDC files differ from release 1.3's by at most 0.08 ps at SS and
0.44 ps at FF in each port delay, because the added sinks move the mean arrival by
0.06 and 0.03 ps and another register stands nearest it. The clock report keeps
its regions' skew (20.3 ps in the south-west).

Release run (runs 053 to 058)
-----------------------------

A first release run on commit 1a907a6 was stopped during ``smr``'s checks: a
sign-off run of ``smr_eco2``'s function groups in the work tree had refused its
bench of 14 runs (sign-off allows twelve). Commit f3e9cd9 joins the two parts of
the scenario into the run ``held`` and leaves ``lane_costs`` to the lock-step run;
design, bench, coverage, mutants and gatesim of ``smr_eco2`` then passed in the
work tree.

One ``make signoff`` on a clean checkout of commit f3e9cd9 beside the locked files,
with an empty home folder, built ``smr``, then ``smr_eco1`` and ``smr_eco2`` on
it, the grade and its change, and the derivative, each to GDS with its views and
every project check, and ran each whole sign-off with ``--record``. It ended after
10,225 s with exit 0::

    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_1500_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    released-sums: PASS, 25 files equal their releases

The release run took 10,225 s against release 1.3.2's 7,183 s for five layouts;
``smr_eco2``'s part, from ``smr_eco1``'s verdict to its own, took about 30 minutes
by the log's progress, which is not timed stage by stage. ``smr``, ``smr_eco1``,
the grade and its change rebuilt to the final DEF of their releases, and the
released-sums check found all 25 files equal. ``smr_eco2``'s final DEF and netlist
equalled those of the work tree, and its five sums then joined the list (30
files, commit 2d565c5). Its
sign-off passed ``[frozen]`` on all nine items with the nine added flip-flops
allowed as new sinks, ``equiv`` against the resynthesized patched RTL, ``rtl``
against the patched RTL, its bench of twelve runs with ``bench_row_cycles`` 136,
coverage at 100% of lines and branches, 30 of 30 mutants and 17 of 20 control
mutants (the survivors 98, 105 and 109 of ``smr``'s own draws), and the gate-level
runs. The summaries are ``signoff_027_release_smr.txt`` to
``signoff_032_release_smr_l1.txt``.

CI
--

CI builds ``smr_eco2`` in a target of its own (``ci-smr_eco2``) once
``smr_eco1``'s final database stands, beside the rest of ``smr_eco1``'s chain,
the grade's and the derivative's chains and the check cases, which now wait for
``smr_eco1``'s final database as well (59 cases).

The timed clean CI ran on commit 2d565c5 (the release commit with ``smr_eco2``'s
sums) with an empty home folder, started while the release run was in the
derivative's part, so the two shared the machine for its first 21 minutes. It ran
``smr_eco2``'s whole chain: the stage with its netlist proof, every project check
of its layout, the equivalence, the load check, the change timing, the lock-step
run, the gate-level run of the scenario and sign-off's function groups. It passed
in 1,827 s::

    59 passed, 0 failed
    released-sums: PASS, 30 files equal their releases
    exit 0 after 1827 s

That is 27 s over the 30-minute aim. CI now keeps for ``smr_eco2`` only the
change's stage with its netlist proof, the equivalence, the lock-step run and the
load check of its views, and leaves its other checks, the gate-level run and its
sign-off to ``make signoff``, where the release run passed them. The trimmed
target was run in the work tree on the built change (45 s, all passing).

The first clean CI with the trimmed target, on commit fc92215, failed after
1,694 s at the comparison of the released sums: it had not built ``smr_eco2``'s
GDS, netlist and SPEF views, so 4 of 30 files were missing. The target now builds
them as well (``make sum-views``, commit 3af08f1), and the clean CI of that commit,
with an empty home folder and the machine to itself, passed in 1,683 s::

    59 passed, 0 failed
    released-sums: PASS, 30 files equal their releases
    real 28m3.033s

Not checked
-----------

The DRC draws with other seeds and the wider mutant draws of release 1.4 were not
repeated for ``smr_eco2``; its DRC deck ran on the default draw of 65 of 324
windows. The exact cycle of the flush is checked from the ports in the committed
scenario; the probe that counted rest cycles was used while it was written. The
change's views were read by the project's load check with test neighbours, not in
a chip. The cause of the 72 rerouted nets against 61 touched was not traced.
