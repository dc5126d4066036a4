==========================
Noakhali-SMR Design Review
==========================

1 Findings
==========

The plan of the block was reviewed twice before design work, by working concrete
cases through it and recomputing its budgets, and the plan of the 1.5 GHz speed
grade once more before its build. Each finding below is a fault that a case showed.
R1 to R11 come from the first review, S1 to S3 from the second, G1 to G3 from the
review of the grade, P1 to P5 from the review of the power and area recovery of
release 1.2, E1 to E5 from the review of the spare cells and the metal-only
change of releases 1.3 and 1.3.1, L1 to L4 from the review of the one-lane
derivative ``smr_l1``, L5 to L9 from a reading of its first pass as a
hand-off before release 1.4, and M1 to M3 from the review of the metal-only
change on ``smr`` and the released views of release 1.3.2, and F1 to F5 from the
review of the functional change for the held row of release 1.3.3. Every fix is
part of Noakhali-SMR Specification. A finding
is closed when the run named beside it passes. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With 3-row strips back to back, row 2 of one strip and row 0 of the next
       were both even rows, so the forward engine overwrote columns 0 to about 62
       of the row still being swept back.
     - a serpentine parity that toggles on every row written, across strips and
       idle time, stored with the row
     - bench run strips, with the buffer tag checks
   * - R2
     - high
     - A step is committed a cycle ahead, so with ``m_axis_tready`` low for two
       cycles in mid-row a two-entry output buffer lost a beat, and a rule safe for
       two entries stepped only two cycles in three.
     - an output FIFO of four entries and the room rule of the step
     - bench runs stalls and workload, the output FIFO overflow assertion
   * - R3
     - high
     - Lanes 11 and then 01 with the next strip straight after sent the previous
       strip's last row out with lane 1 zero, and 01 then 11 swept back words that
       lane 1 had never written.
     - every row carries its own configuration into the return sweep, the
       downward engine, the belief unit, the output and the gate enables
     - bench run lanes
   * - R4
     - high
     - In reset the step and ``scan_en`` are 0, so the 14 gates passed no edge and
       registers behind them kept unknown or stale valid bits that pushed old beats
       out after reset.
     - every clock gate is enabled while the internal reset is high
     - four-state reset check, bench run reset
   * - R5
     - medium
     - The kit's model of ``fakeregfile_128x64`` has single-port pins and ORs each
       write into the old word, so a wrapper on the Liberty's pins could not bind
       and words went wrong after the first row.
     - the project's own two-port model with plain masked writes
     - buffer wrapper test, four-state reset check
   * - R6
     - medium
     - An extra register on lane 0's costs made lane 0 write column k-1 where
       lane 1 wrote column k under the common address.
     - exactly one input register in each lane
     - bench run lane_costs, the buffer tag checks
   * - R7
     - medium
     - The loop leaves about 557 ps for logic and wire, and the three-operand jump
       comparison added up to 63 ps over the period at LVT.
     - m(p-3) + P2 registered in the minimum tree's second stage, in four copies
     - placed timing of the row-sweep loop at SS, with its SLVT share
   * - R8
     - medium
     - Five upright macros against the east edge needed 168 um of a quarter about
       80 to 88 um tall, and a row of macros under the north edge faced its pins
       into narrow channels.
     - columns of at most two upright macros against an outer vertical edge, pins
       towards the logic
     - floorplan run with the macros placed, the floorplan check, global-route
       congestion at the pin edges
   * - R9
     - medium
     - The macro's Liberty charges 1.345 pJ on every clock edge, so sign-off
       counted about 9 mW for each macro, 144 mW in all, against the 16 mW first
       assumed.
     - the grid over each macro sized for about 9 mW
     - power of the first placed netlist, sign-off power and IR-drop checks of the
       first routed layout
   * - R10
     - low
     - With about 3,000 flip-flops in each lane quarter and 5,500 in the
       south-west, no split of 16 chains between regions gave lengths within one
       flip-flop (a 4, 4, 8 split gave 750 and 684).
     - one serpentine order by location over the whole block, cut into 16 equal
       chains
     - floorplan and scan check, shift simulation through every chain
   * - R11
     - low
     - Registering every macro input included 16 x 64 constant ``wmask_in`` pins,
       about 1,000 scan flip-flops and thousands of hold buffers.
     - ``wmask_in`` and unused data bits tied in the wrapper, only live inputs
       registered
     - cell count of the wrappers after synthesis, hold buffer count after the
       clock tree
   * - S1
     - high
     - A last row of a strip with ``tlast`` on beat 100 had no defined outcome.
       Counting 128 columns shifted every later row by 28 beats, and ending at
       ``tlast`` swept back 28 stale words.
     - zero fill to 128 columns, drop past the 128th up to ``tlast``, one
       ``err_row`` pulse, 128 output beats, the row counted once
     - bench runs row_length and random
   * - S2
     - high
     - With the next strip's first beat arriving in the turnaround and the source
       then pausing, the last row of a completed strip waited for the next strip's
       whole first row, a deadlock for a source that waits for the output.
     - a strip's last row returns in a period of its own without input, and the
       belief unit drains on its own advance
     - bench run pause
   * - S3
     - medium
     - The step comparisons L(d) against L(d-1) + P1 and L(d+1) + P1 kept the
       three-operand form estimated 63 ps short, in every label of all four
       loops, and a later fix would add at least 704 flip-flops after the outline
       was sized.
     - K(d) = L(d) + P1 registered for every label, so every loop comparison has
       two operands, included from the first synthesis
     - placed timing of the row-sweep loop at SS, first synthesis area
   * - G1
     - high
     - At 666.6 ps the belief units and the minimum trees of release 1.0 fall
       43 to 52 ps short, worse than the loops (30 to 41 ps), while the grade's
       plan closed only the loops and gave them all spare SLVT.
     - a budget by unit of the release database at 666.6 ps first, then each
       group closed at its cause with the SLVT headroom shared, and an RTL stage
       only after a report shows the need
     - runs 021 and 022 (``make unit-timing``, ``make loop-report``,
       ``make vt-share``)
   * - G2
     - medium
     - From the SS view of release 1.0, the setup arc of ``m_axis_tready`` is
       54.1 ps against a limit of 18.7 ps at 666.6 ps, and that of
       ``s_axis_tvalid``, the write enable of 512 skid flip-flops, 97.2 ps against
       92.7 ps. A later capture clock for either would use up the FF hold margin.
     - both inputs closed by the flow's placement and repair at the grade's
       period, with no later capture clock
     - run 022's unit timing of the handshake inputs, the grade's slack check at
       SS and FF and the load check of its views (``make GRADE=smr_1500
       abstract-check``)
   * - G3
     - medium
     - The drop scales from 2.25% to about 2.50% at 220 mW, which leaves the chip
       0.50% of the 3% limit against the 0.75% of release 1.0's integration notes.
     - the grade's own drop held to 2.25% on each rail. The drop map put the
       worst cells at clock cells between M5 straps, so every clock cell of the
       grade is moved onto the nearest strap of its row.
     - runs 022 to 024 (sign-off's IR check and ``scripts/ir_share.sh`` at
       2.25%)
   * - P1
     - high
     - Each SRAM clock pin hangs on its group's gate through one buffer, 23 ps
       ahead of the registers at SS and 16 ps at FF. An offset of 50 ps at FF
       needs the clock from above the gate, and clocking the macros in every
       cycle adds about 6.9 mW, more than the logic saving.
     - the macros stay behind a copy of their group's gate, with the same
       enable, fed by an SRAM trunk from the clock pin, and the whole-macro power
       is a target beside the logic power
     - run 030 and the clean sign-off of release 1.2 (SRAM-pin hold buffers in
       ``make hold-report``, each early gate's enable slack in ``make
       clock-report``, whole-macro power)
   * - P2
     - medium
     - The north-west region has no delay cells and arrives at 268 ps, so a mean
       of 230 ps needs more than a stage off that path. The grade's 20 ps later
       tree was put down to the moves onto straps, which shift cells by 2.7 um
       at most.
     - trial trees of fewer levels measured first, targets of 244 and 255 ps,
       and the grade's offset traced by a build without the moves
     - runs 029 and 030 (both grades' clock reports)
   * - P3
     - high
     - The chip balances ``clk`` to 236.7 ps (``smr``) and 256.8 ps (grade) at
       SS. Registers 40 ps earlier with that balance take 40 ps of setup from
       every input, and the grade's ``m_axis_tready`` and ``s_axis_tvalid``
       would miss by 2 to 7 ps.
     - the release is a hand-off change, with the new insertion delay in the
       integration notes and every port arc checked at the new latency
     - the load check of both grades' new views (``make abstract-check``)
   * - P4
     - medium
     - ``smr``'s own drop is 2.25% on VSS, its whole share, and only the grade
       was held to it. The worst drops of earlier runs sat at clock cells at row
       ends, where a tree of fewer, stronger cells can take ``smr`` over.
     - clock cells placed on strap sites as the tree is built, in both grades,
       and the 2.25% bound checked for both
     - the drop goal of both sign-off configurations and ``scripts/ir_share.sh``
       in ``make signoff``
   * - P5
     - medium
     - The SLVT rule as a share fails from removed buffers alone: 6,797 SLVT
       cells in 62,612 give 10.86% against a ceiling of 10.46%.
     - the rule is a count, at most 6,797 SLVT cells in ``smr`` and 11,131 in
       the grade
     - ``make vt-share`` in both grades' records
   * - E1
     - high
     - Scan stitching chained every ``SDFH*`` instance, so the 128 spare
       flip-flops of a grade would join the 16 chains (849 or 850 a chain), and
       with their clocks held they would break every chain.
     - scan swap, stitching and reordering leave out ``spare_*`` by name, and the
       floorplan, shift and capture checks hold that no spare is on a chain and
       that the chains keep 841 and 842 flip-flops
     - ``make check-floorplan-final``, ``scan-shift`` and ``scan-capture`` in both
       grades' records
   * - E2
     - high
     - Spare flip-flops with tied clocks were expected to fail sign-off's
       ``constrained`` check as unclocked registers. The case did not fail with
       sign-off 1.6d: a routed ``smr`` build of release 1.3 with every spare clock pin
       on its island's tie-low net passed ``constrained`` (19 of 19).
     - the island's spare gate, enable and test enable tied low, on the nearest
       free leaf of its region's tree, clocks the island's flip-flops; taken as
       planned, so that timing sees a clock pin on the tree at every flip-flop
     - ``constrained`` in both grades' records, the clock report's count of the 64
       gates, and the trials in the release 1.3 record
   * - E3
     - medium
     - Tie repair gives each tied pin its own movable tie cell, about 2,176 more
       cells a grade under new names, and recovery may resize spares.
     - island cells and their tie nets fixed and don't-touch before global
       placement; 15 spare cells and 2 tie cells an island, 1,088 a grade
     - the floorplan check's count by name on both final layouts, and its bad
       cases (an island taken out, a spare renamed)
   * - E4
     - high
     - One configuration cannot sign off both the grade's release and its change:
       a ``[frozen]`` table either drops the base from sign-off or never judges the
       change.
     - the change is ``smr_1500_eco1``, a script and change list on the grade's
       final database, with its own configuration, files, views and ``[frozen]``
       start at release 1.3's final DEF; ``make signoff`` runs the grades and then
       the change
     - both configurations' SIGNOFF PASS in the release 1.3.1 record
   * - E5
     - medium
     - The change's hand-off named the Liberty, netlist and GDS only, while the
       change reroutes the changed input nets, so release 1.3's SPEF would
       misannotate exactly the paths that it fixes.
     - the integration notes list the netlist, both SPEF files, both Liberty views
       and the GDS, and say that the LEF, SDC and insertion delay are unchanged
     - ``[[rebuilt]]`` of the change's views, the abstract check on them with a
       10 ps input hold margin, and the LEF comparison (``make change-lef``)
   * - L1
     - high
     - Every stage loads the settings of ``smr`` (the L core of 175.50 um, macro
       groups matched from ``g_lane``, the spare lattice over two arms), and the
       derivative's top prefixes every instance name. Editing those files for
       ``smr_l1`` would rebuild the released grades from edited scripts, and
       nothing would see a moved cell: ``[frozen]`` of the change starts at the
       rebuilt base, the LEF comparison sees only the abstract, and
       ``[[rebuilt]]`` takes Liberty figures 1% apart.
     - the derivative's settings in ``flow/smr_l1``, chosen by make, with the
       shared stage and report scripts run as copies that read them, so the
       released builds keep every input byte for byte; the SHA-256 sums of the
       released final DEF, netlist and GDS, committed before any shared file
       changed; a ``LANES`` = 1 fix only as a patch to a copy of the RTL
     - ``make released-sums`` in CI and ``make signoff``, and the check case
       ``released_sums_moved_cell`` (one cell of the smr DEF moved, refused)
   * - L2
     - high
     - ``smr.sv`` holds no procedure, so sign-off holds it to 85% of its named bits
       toggled. At one lane its tied input half (128 bits), ``scan_out``,
       ``scan_en`` and the zero output bits never toggle, at least 153 of about
       656 bits, which leaves at most 77%.
     - each bit that one lane ties or that the flow stitches is a coverage
       exclusion with its reason in the derivative's configuration, and the bench
       toggles all that it can reach
     - sign-off's coverage check of ``smr_l1``. Sign-off 1.6d counted the
       continuous assignments of ``smr.sv`` and ``smr_l1.sv`` as lines, not
       toggles, and the bench covered 402 of 402 lines and 162 of 162 branches.
       An exclusion on ``scan_out`` or ``scan_en`` failed the check as matching
       nothing, so the configuration lists none, and the finding's failing case
       was not seen
   * - L3
     - medium
     - The derivative's die area stood only in the project's own configuration,
       so the outline and its goal could change together and the hand-off would
       have no locked reference for the outline.
     - once area and aspect are fixed, the die area is a goal on
       ``die_area_um2`` in the derivative's configuration, and joins its locked
       limits before closure and release 1.4
     - sign-off's goals check of ``smr_l1``, with the locked goal from then on
   * - L4
     - medium
     - CI ran 1,294 s as two chains of 8 threads on 15 cores. A third layout with
       its own coverage and mutants either oversubscribes the machine or runs
       after the others, and the released chains cannot drop below 8 threads
       without changing their layouts.
     - the derivative's chain runs beside the released ones at its own pinned
       count of 4 threads, and a clean CI run is timed against the 30-minute aim
     - the timed clean CI run in the README and the run record of the
       derivative's first pass
   * - L5
     - high
     - The derivative ran ``flow/lib``'s stage scripts, the synthesis script and
       the report scripts as copies rewritten by text substitution. A settings
       path written without its slash, built with ``file join`` or added later
       would have read ``smr``'s settings in the derivative's build without a
       word, and ``flow/`` did not show what the derivative runs.
     - every stage, report and check script takes the design's settings folder
       from make as ``FLOW_SETTINGS``, with no default, through
       ``flow/lib/settings.tcl``, which stops when the variable is unset or the
       folder lacks a file; the copies are gone
     - the cases ``settings_unset`` and ``settings_lacking_file``, ``make
       released-sums`` (the released layouts rebuilt equal) and the derivative
       rebuilt equal to run 040's sums (the release 1.4 record; that comparison
       was taken out in release 1.3.2, since release 1.4 replaced the layout)
   * - L6
     - medium
     - Run 040 raised the derivative's ECO hold margin from 10 to 12 ps to lift
       17 ends and got 715 buffers. The stage's hold repair pads ends that meet
       the margin narrowly until it reaches its buffer cap (2% of the
       instances, at least 100), so the margin set the count, not the ends.
     - the margin stays at 10 ps; the inputs' minimum delay is lowered by 2 ps
       for the repair alone, so that only their own paths get more; the
       derivative's ECO stage leaves hold repair out and puts one delay buffer
       in front of each end under the margin
     - the abstract check at FF with 10 ps and 1% of each arc, the hold report's
       count against the bound of 1,800, and sign-off's hold slack
   * - L7
     - medium
     - The abstract check's layout and neighbour steps were written for the L
       and its notch, so the derivative's views were loaded only for timing and
       a pin on the north edge would have passed.
     - the steps take the outline and the neighbours by design: the rectangle
       with pins on the west and south edges only, and test blocks abutting
       those edges with nets routed to them
     - ``make GRADE=smr_l1 abstract-check`` and the cases ``abstract_l1_pin_north``
       and ``abstract_l1_into_west``
   * - L8
     - low
     - The floorplan check's SLVT line counted every instance of the final DEF,
       SLVT filler cells included, in both designs.
     - the line counts logic cells only, fill, decap and tap cells left out, and
       says so
     - the floorplan checks of all grades on the final DEF
   * - L9
     - medium
     - Sign-off's DRC runs on 36 of the derivative's 130 windows of 10 um and on
       a fifth of the grades' dies, and its mutants on one draw, so a fault in
       the rest could pass every release run.
     - before a release, the drc group runs with seeds 1 to 4 on every release
       layout and the derivative's mutants with seeds 1 and 2, each in its own
       folder; a marker on a released layout becomes a pending row of its grade
     - the release 1.4 record, with the share of each die that the draws
       covered together
   * - M1
     - high
     - Release 1.4 committed the derivative's GDS, netlist and both SPEF files
       as views (about 110 MB), a first draft of release 1.3.2 would have
       committed those of every released configuration (about 1 GB more), and
       the SPEF header names the router.
     - the committed views are the text views that name no tool (LEF, Liberty,
       SDC, loop report), each rebuilt and compared by sign-off; the GDS,
       netlist and SPEF are built by ``make views`` and held by their SHA-256
       sums in ``signoff/released_layouts.sha256``; the derivative's committed
       GDS, netlist and SPEF are removed
     - ``git ls-files views`` (no GDS, netlist or SPEF), sign-off's ``rebuilt``
       check in the release 1.3.2 run of all five configurations, ``make
       released-sums`` there, and the case ``released_sums_view_byte``
   * - M2
     - high
     - A committed SPEF carries the router's version line, and a compressed view
       depends on the compressor's build, so after a tool update ``rebuilt``
       would fail on releases whose layouts still equal their sums.
     - no compressed view and no view that names a tool is committed; the
       layouts stay held by their sums
     - sign-off's ``rebuilt`` check in the release 1.3.2 run of all five
       configurations
   * - M3
     - medium
     - CI took 1,508 s quietly and 1,563 s under load, with the check cases
       waiting about 415 s for ``smr``'s chain; the change's stages and checks
       at the end of that chain would spend most of what is left of the 30
       minutes.
     - ``smr_eco1`` runs in a target of its own that starts once ``smr``'s
       final database stands, beside the rest of ``smr``'s chain and the check
       cases, with nothing compressed
     - the timed clean CI run in the release 1.3.2 record
   * - F1
     - high
     - After the R-only period of a flush the sequencer rests with has_forward 1,
       has_return 0 and step 0, so ``sequencer_busy`` is 0 and ``sts_busy``
       falls inside a strip, which the locked bench refuses ("sts_busy low
       while a strip is inside") in every row of a waiting source.
     - ``held`` keeps ``sts_busy`` high from the flush until the next row's
       F-only period steps, and interface section 8 gives the case; a waiting
       source counts output beats
     - the locked monitors on the patched RTL in the change's bench scenario,
       at RTL and on the final netlist (``make GRADE=smr_eco2 gate-sim``)
   * - F2
     - high
     - The floorplan check refuses a chain that reaches ``spare_*`` and holds
       every spare to its ties, and the scan shift check counts 13,470
       flip-flops without spares, so a change whose flip-flops are on chains
       fails CI, and no balance rule was stated for a change.
     - the change's floorplan, scan shift and scan capture checks read its
       change list, count its flip-flops (used spares and added cells) as
       functional scan flip-flops, drop the tie rules for the used spares
       alone, name the chain of each and hold the chains to one rule: longest
       and shortest differ by at most 1 plus the change's flip-flops
     - ``check-floorplan-final``, ``scan-shift`` and ``scan-capture`` of
       ``smr_eco2``, and the cases ``eco2_floorplan_spare_off_chain``,
       ``eco2_scan_shift_spare_off_chain`` and ``eco2_scan_capture_spare_off_chain``
   * - F3
     - high
     - A row of 428 beats at full rate drops 300 beats after column 127, and the
       sequencer rests at s = 0 for about 292 cycles with no column at the
       head, so a trigger on source pauses alone would miss it and a trigger at
       W near 136 would flush in the locked random scenario.
     - the trigger counts the sequencer's rest, whatever its cause, with W =
       256; the lock-step run names each case after a flush from a probe
     - the lock-step run on every locked scenario (longest rest 65 cycles, no
       flush), its cases ``lockstep_unreported_flush`` and
       ``lockstep_hold_wait_8_no_flush``, and the bench scenario's long row
   * - F4
     - high
     - A spare counter behind a gate on a gated leaf (a lane's forward gate,
       whose enable is the step) gets no edge while the sequencer rests, never
       reaches W, and the source waits for ever.
     - the change's flip-flops hang only on the gate of island 36, the one
       island on an ungated leaf (``clknet_leaf_3_clknet_region_se``), enabled
       on metal; the island's leaf, the flip-flops' clock arrival and the
       slack through every cell of the change are recorded
     - ``make GRADE=smr_eco2 change-timing``, the gate-level run of the bench
       scenario and sign-off's timing of ``smr_eco2``
   * - F5
     - high
     - The released netlist is the post-layout one, and a resynthesis of the
       patched RTL names and maps thousands of cells differently, so a change
       list drawn from their difference fits on no spare cells.
     - the change list is written on ``smr_eco1``'s final netlist by its own
       nets, and the changed netlist is proved equal to the patched RTL before
       the layout stage; the resynthesis serves only as sign-off's reference
     - the netlist proof of ``make GRADE=smr_eco2 eco``, and sign-off's
       ``equiv`` and ``rtl`` checks of ``smr_eco2``
