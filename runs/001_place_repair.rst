Setup repair at placement
=========================

The placement stage ended at -17.6 ps of setup slack at SS, with 7 failing
endpoints, all at the end of FAx1 ripple adders in the belief unit
(``u_belief.total_two[190]`` the worst). The stage had no timing repair.

A ``repair_timing -setup`` with a margin of 10 ps now follows the first
legalization, with the SS and FF libraries both loaded. SLVT cells are
allowed. The repair resized cells and rebuilt 278 small cones of logic.

.. code-block:: text

   0 |  ... |  -17.604 |  -76.6 |  7 | g_lane\[0\].u_lane.u_belief.total_two\[190\]$_DFF_P_/D
   final ...   42.253 |    0.0 |  0 | g_lane\[0\].u_lane.u_belief.belief\[83\]$_DFF_P_/D

The table compares the stage before and after.

================  ==========  =========
Figure            Before      After
================  ==========  =========
WNS at SS (ps)    -17.6       +42.2
TNS at SS (ps)    -30.5       0
SLVT share        13.7%       14.3%
Area (um2)        14497       14567
================  ==========  =========

The floorplan check passed on the repaired placement. The loop report of
the four row-sweep loops was not run.
