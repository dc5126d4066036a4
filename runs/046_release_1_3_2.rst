Runs 046 to 051: metal-only change on smr and the released views, release 1.3.2
===============================================================================

Release 1.3.2 closes two gaps of ``smr``'s release 1.3 and one of release 1.4.
The least input hold margin of ``smr`` at FF was 8.8 ps (``s_axis_tdata[13]``),
under the 10 ps and 1% of the arc that the grade's change and the derivative hold
every input to, and a chip that holds release 1.3's base layers can take a fix
on metal only. No loop report of the released ``smr`` was committed. Release 1.4
committed the derivative's GDS, netlist and SPEF, which the statement of work
keeps out of the repository, and the SPEF's header names the router. ``smr``'s
RTL, scripts, settings and database were not edited, and no released layout was
placed or routed again.

Change list
-----------

``make GRADE=smr_eco1 eco-list`` ran the load check of ``smr``'s committed views
and then the list generator on release 1.3's final DEF and FF arcs. One of 277
inputs is under 10 ps plus 1% of its arc, as the plan had read from the view::

    abstract_check: FF: worst hold    s_axis_tdata[13]    101.40 ps against   110.21 ps, margin    8.81 ps
    eco_hold_inputs: PASS, 1 of 277 inputs in the change (under 10 ps), change list eco/smr_eco1.txt

The generator took the spare delay cell of island 3, beside the west port
channel, 11.2 um from the input's port buffer ``rebuffer2417``. The list frees
the cell's input from the island's tie-low net, cuts the buffer's three loads
from ``net2417`` and hangs them on the cell's output, a new net
``eco1_s_axis_tdata_13``.

The change reads ``smr``'s settings. ``flow/smr/setup.tcl`` knows the grades by
name, and a new name there would have changed an input of every stage of
``smr``. make therefore passes a change its base's grade (``FLOW_GRADE``) and
its own build name (``FLOW_BUILD``), under which the report scripts and the
simulations write their files, so that a change can run beside its base. The
grade's change of release 1.3.1 now runs the same way and rebuilt equal to its
sums.

Change stage and sign-off (run 046)
-----------------------------------

The change stage took 5 s at 8 threads::

    metal eco: 9 connections changed, 1 spare cells used (spare_03_delay_0), 1 nets added
    metal eco: 3 nets touched (eco1_s_axis_tdata_13, net2417, spare_03_tie_low)

Run 046 was the whole sign-off run of ``smr_eco1`` in the work tree, with
``--record``: SIGNOFF PASS, 30 checks, ``[frozen]`` with release 1.3's final DEF
as start passing on all ten items, and the drop share and power budget passing
(summary ``signoff_021_smr_eco1.txt``). The table compares release 1.3 of ``smr``
(run 034) with the change.

==========================================  ============  ============
Figure                                      Release 1.3   Run 046
==========================================  ============  ============
hold margin at FF, ``s_axis_tdata[13]``     8.81 ps       51.23 ps
setup margin at SS, ``s_axis_tdata[13]``    249.69 ps     143.15 ps
least input hold margin at FF               8.81 ps       13.34 ps
input of least hold margin                  [13]          scan_in[10]
setup at SS                                 +19.1 ps      +19.1 ps
hold at SS and FF                           +25.4, +8.0   +25.4, +8.0
cells added, removed, moved, resized        n/a           0, 0, 0, 0
nets rerouted (sign-off)                    n/a           3
SLVT cells                                  3,304         3,304
power at TT                                 195.6 mW      195.6 mW
static drop, VDD and VSS                    1.07, 1.15%   1.07, 1.15%
register skew at SS, over all registers     20.3 ps       20.3 ps
router and DRC                              0 and 0       0 and 0
==========================================  ============  ============

The margins of inputs are those of the load check on the Liberty views, the
other figures sign-off's. The delay cell adds about 106 ps at SS and 42 ps at
FF, so the input keeps 143.15 ps of setup against its budget. The LEF is byte
for byte release 1.3's (``make change-lef``). Every arc lies within its budget
at SS and FF, and every input keeps 10 ps plus 1% of its arc at FF.

The change's margin case takes the change's own views, since ``smr``'s views
already hold an input under the margin, and makes its input of least margin
5 ps thinner. The load check refuses it::

    abstract_check: FAIL: input scan_in[10] hold is 101.88 ps, a margin of 8.34 ps to its budget of 110.22 ps at FF, under 11.02 ps
    change-margin-case: PASS, the thinner input is refused

The integration SDC files of the change differ from release 1.3's by 0.01 ps in
every port delay. The views script counts the budgets from the register nearest
the mean clock arrival, and after the change another register stands nearest
(``u_input.entry_data[0][4]`` for ``u_input.entry_data[1][38]`` at FF), while
the mean arrival stays at 191.63 ps at SS and 127.22 ps at FF. The clock report
differs from release 1.3's in three figures by 0.1 ps at most: the setup skew
at TT (136.48 for 136.47 ps), the latest spare gate at SS (242.6 for 242.5 ps)
and the latest register of the south-east region at TT (184.5 for 184.4 ps). The chip can keep release 1.3's SDC and balance.

Committed and built views
-------------------------

Every released configuration now commits its text views under
``views/GRADE/``: the LEF, Liberty at SS and FF, the functional and shift SDC of
both corners and the loop report at SS, eight files each, every one a
``[[rebuilt]]`` entry of its configuration. ``smr``'s views moved from
``views/`` to ``views/smr/``. The loop reports of release 1.3 were built from
the rebuilt release layouts, which equal their sums. None of these files names a
tool, and none is compressed. The derivative's committed GDS, netlist and both
SPEF files were removed with their entries, and ``git ls-files views`` holds no
GDS, netlist or SPEF.

The GDS, netlist and SPEF of each configuration are built by ``make views``, and
``signoff/released_layouts.sha256`` holds their sums beside the final DEF's. The
GDS and netlist sums equal the released ones of the final files. The derivative's
SPEF sum equals that of the SPEF that release 1.4 committed. The SPEF sums of the
configurations of release 1.3 were taken from rebuilds whose DEF, GDS and netlist
equal their releases. The new case changes one byte of the built SPEF view of
``smr``::

    released-sums: FAIL build/smr/views/smr_ss.spef differs from its release, 4d86085ac7f77468 for 119dab55731677df

``make derivative-sums`` and ``signoff/smr_l1_run040.sha256`` were taken out.
They compared the derivative with run 040's layout, which release 1.4 replaced.
Their last result stands in the release 1.4 record: all files equal after the
flow library took the settings folder from make, before run 041 changed the
layout.

Release run (runs 047 to 051)
-----------------------------

One ``make signoff`` on a clean checkout of commit 039b33e beside the locked
files, with an empty home folder, built ``smr``, then ``smr_eco1`` on it, the
grade and its change, and the derivative, each to GDS with its views and every
project check, and ran each whole sign-off with ``--record``. It ended after
7,183 s with exit 0::

    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smr_1500_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS smr_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    released-sums: PASS, 20 files equal their releases

The ``rebuilt`` check passed on eight text views in each configuration, the
drop share and the power budget passed in each, and both changes passed their
LEF comparison and margin case. ``smr_eco1``'s final DEF, GDS, netlist and SPEF
equalled those of run 046, and their sums then joined the list (25 files,
commit 6f9519f). The grade's change, now run with its base's grade settings,
rebuilt equal to release 1.3.1. The records of ``runs/signoff.csv`` were
rewritten with the same figures. The summaries are ``signoff_022_release_smr.txt``
to ``signoff_026_release_smr_l1.txt``.

The release run took 7,183 s, against 5,716 s for release 1.4's four
layouts. Of ``smr_eco1``'s part, from the end of ``smr``'s sign-off to the
start of the grade's, the layout stages took 21 s and its sign-off run 734 s;
the rest went to its views and project checks. The time of each check was not
logged, so the remaining difference to release 1.4 was not traced.

CI
--

CI now starts ``smr_eco1`` in a target of its own once ``smr``'s final
database stands (``ci-smr-final``), beside the rest of ``smr``'s chain, the
grade's chain and the derivative's, and before the check cases. The change
reads ``smr``'s final database and synthesis with ``BASE_BUILT=1`` and runs no
make in ``smr``'s folder, so the two chains never write the same input sums.
Nothing is compressed.

The first timed clean CI, on commit 6f9519f, failed after 621 s::

    make[2]: *** No rule to make target 'signoff/.limits.toml', needed by 'build/smr/early.sum'.  Stop.

The Makefile set the limits path before the base name that it reads, so every
configuration's early check lost its limits. ``make signoff`` runs no early
check, and the release run was not affected. Commit 958801a sets the base name
first. ``smr_eco1``'s own chain had passed in that failed run, margin case,
equivalence and load check included.

The second clean CI, on commit 958801a with an empty home folder and on an
otherwise quiet machine, passed in 1,417 s, under the 30-minute aim: all five
layouts with their checks, 49 check cases (the new byte case among them) and
the 25 released files equal to their sums. No part of the change had to move
to ``make signoff``.

Not checked
-----------

The DRC draws with other seeds and the wider mutant draws of release 1.4 were
not repeated, since no RTL or base layer changed. The change's views were read
by the project's load check with test neighbours, not in a chip. The 0.01 ps
difference of the SDC was traced to the reference register, not to the
parasitics that moved it.
