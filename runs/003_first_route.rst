First route and sign-off
========================

The first route used global routing on M2 to M7 with an adjustment of 0.25,
setup and hold repair on the global routes, and detailed routing with 8
threads. Without that repair, setup read -14.5 ps at global route. The final
stage places fillers, writes the database, DEF, netlist and SPEF, and times
the layout at SS and FF.

The final stage first reported -36.8 ps of hold at FF. The layout tool's
``extract_parasitics`` does not hand its result to the timer, so that
report had no wires at all. The stage now reads the SPEF back for each
corner, and then reads +16.9 ps setup and +2.2 ps hold.

The whole sign-off run gave these figures.

.. code-block:: text

   figures: ... setup_slack_ns=0.021587 hold_slack_ns=0.003673 ...
   drc_violations 0, drc_stock_markers 56939, ir_drop_pct 1.74, power_mw 197
   clock_skew_ns 0.016, port_skew_ns 0.0065, clock_slew_ps 24.5
   fail constant_output: 8 constant outputs not listed under [[allow]]
   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        m_axis_tready, s_axis_tdata[97], s_axis_tvalid
   record: runs/signoff.csv has no row for smr

All other failures were rows of the pending list that no longer failed.
The constant outputs are the bits that the interface defines as zero, and
they are now listed under ``[[allow]]``. The port buffers are record 004.
