Port buffers
============

Setup repair at placement rebuilt the logic behind three inputs, so that
``m_axis_tready``, ``s_axis_tvalid`` and ``s_axis_tdata[97]`` drove logic
cells directly, which sign-off refuses. The flow had never buffered ports.
``buffer_ports -inputs -outputs`` now runs after global placement, and the
repairs keep those buffers.

A sign-off run of structure, electrical, slack and clocks on the rebuilt
layout passed all four, apart from the pending rows that no longer failed.

The table compares the layouts.

===================  ==========  ===========
Figure               Run 004     Run 005
===================  ==========  ===========
Setup slack (ps)     +21.6       +19.4
Hold slack (ps)      +3.7        +5.2
Ports unbuffered     3           0
Router violations    0           0
Area (um2)           15388       15399
===================  ==========  ===========

The whole sign-off run on this layout (with --record) was started and had
not ended when this record was written. Gate simulation, equivalence, DRC
and IR drop were last seen passing on run 004's layout.
