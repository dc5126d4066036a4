Budget of the 1.5 GHz grade by unit
===================================

Run 021 timed the routed database of release 1.0 (run 020's flow, rebuilt
byte for byte from its commit) at the grade's period of 666.6 ps, with no
repair: the grade's functional SDC, SS, the flow's extracted SPEF and the
built clock tree (``make unit-timing`` with ``GRADE=smr_1500`` pointed at
that database). Run 022 is the grade's first build from the same RTL, with
synthesis, placement and repair at 666.6 ps and no other change to the flow.
The tables below come from ``scripts/unit_timing.tcl``, which sorts every
timed endpoint into the unit of its capturing register, or to the SRAM pins
or ports where the path touches them.

Release 1.0 at 666.6 ps
-----------------------

The release database misses the grade in every group that the plan named,
and in the downward engines as well. The belief units have the worst slack
and half the TNS. The table gives the figures of run 021.

==============  =========  =======  ========  =========
Group           Endpoints  Failing  WNS (ps)  TNS (ps)
==============  =========  =======  ========  =========
loops           2,813      436      -34.6     -4,863
minimum trees   704        221      -30.0     -3,414
downward        4,063      92       -24.0     -1,691
belief units    6,035      533      -51.6     -10,328
input slice     604        0        +50.2     0
sequencer       352        0        +20.0     0
output slice    184        0        +75.7     0
SRAM pins       2,176      0        +296.4    0
ports           615        32       -41.9     -556
all             28,216     1,314    -51.6     -20,852
==============  =========  =======  ========  =========

The 32 failing port endpoints lie behind two inputs: 25 behind
``m_axis_tready`` (worst -41.9 ps, to the output FIFO's head) and 7 behind
``s_axis_tvalid`` (worst -14.3 ps, to the skid buffer's entries). The same
database at 740.7 ps has +39.5 ps in the loops, +44.1 ps in the minimum trees
and +22.5 ps in the belief units.

.. code-block:: text

   belief    g_lane[0].u_lane.u_belief.least[1]$_DFF_P_/QN -> g_lane[0].u_lane.u_belief.belief[179]$_DFF_P_/D
   loops     g_lane[0].u_lane.u_forward.message_step[68]$_DFF_P_/QN -> g_lane[0].u_lane.u_forward.message_step[77]$_DFF_P_/D
   ports     m_axis_tready -> u_output.head[17]$_DFFE_PP_/D

The grade built at 666.6 ps
---------------------------

Synthesis at 666.6 ps maps the same RTL to 57,995 cells with 19.0% SLVT,
against 57,257 cells with 10.3% SLVT at 740.7 ps, because it takes the LVT
and SLVT libraries together and meets the shorter period with more SLVT
cells. Every group then met at placement, with ideal clocks and estimated
wires, and after routing, with the built tree and extracted wires. The table
gives worst setup slack in ps at SS for run 022.

==============  =========  ==========  ===========
Group           Synthesis  Placement   Final
==============  =========  ==========  ===========
loops           +80.9      +22.7       +18.2
minimum trees   +91.5      +27.6       +18.1
downward        +87.8      +22.0       +29.2
belief units    +46.4      +23.6       +15.5
input slice     +173.7     +83.4       +111.2
sequencer       +141.2     +81.2       +43.9
output slice    +202.6     +190.5      +165.8
SRAM pins       +387.1     +348.1      +291.1
ports           +7.2       +30.7       +41.4
all             +7.2       +22.0       +15.5
==============  =========  ==========  ===========

No endpoint failed at any of the three stages. The loop report of run 022's
final layout gives +20.8 to +26.9 ps in the four loops, 14 cells on each
worst loop path with 4 of them SLVT, and 20.3 to 21.7% SLVT among the
engines' cells. The block's SLVT share after routing is 17.19% (``make
vt-share``), within the 25% limit. Since every group closed at its first
placement, no SLVT was assigned by hand, no label slice was grouped, and the
RTL stays as frozen for release 1.0.

Sign-off's slack, electrical, power and IR-drop checks on run 022 gave
+20.2 ps of setup at SS, +8.5 ps of hold at FF and 219.5 mW at TT, and
failed the drop: 3.36% on VDD at an SRAM clock buffer (run record 023).
