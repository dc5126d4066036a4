Runs of the smr layout
======================

The smr block was taken from placement to a routed database and GDS on
ASAP7 at a period of 740.7 ps. The table below gives one row for each run
that decided something. Setup slack is at SS, hold slack at FF, both in ps.
Overflow is the count of global-route edges over their adjusted capacity,
and the DRC count is the router's. Area is the standard-cell and macro area
that the layout tool reports.

=====  ======================  ===========  ======  ======  =====  ========  ===  ==========
Run    Name                    Stage        WNS     TNS     Hold   Overflow  DRC  Area (um2)
=====  ======================  ===========  ======  ======  =====  ========  ===  ==========
000    placement as found      place        -17.6   -30.5   n/a    n/a       n/a  14497
001    setup repair at place   place        +42.2   0       n/a    n/a       n/a  14567
002    SRAM clocks on leaves   cts          +29.7   0       +9.8   n/a       n/a  15526
003    SRAM clock buffers      cts          +30.9   0       +9.9   n/a       n/a  15320
004    first route             sign-off     +21.6   0       +3.7   25        0    15388
005    port buffers            sign-off     +19.4   0       +5.2   24        0    15399
006    RTL freeze, whole run   sign-off     +37.5   0       +6.7   77        0    15343
=====  ======================  ===========  ======  ======  =====  ========  ===  ==========

Runs 004 to 006 give sign-off's own slack on extracted wires. Their records
are ``001_place_repair.rst``, ``002_sram_clock.rst``, ``003_first_route.rst``
and ``004_port_buffers.rst``, and the sign-off summaries are
``signoff_001_first_route.txt`` and ``signoff_002_port_buffers.txt``.

Run 006 is the whole sign-off run of the frozen RTL, recorded in
``006_signoff_freeze.rst`` with its summary ``signoff_003_freeze.txt``.
