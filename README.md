# Noakhali-SMR

`smr` is the selection-map regularizer of the camera ISP's focus-stack path.
For every pixel it takes the focus costs of up to 16 frames and returns the
frame label of least belief with an 8-bit margin, using semi-global min-sum
message passing over tiles of 128 columns: a forward and a backward sweep
along each tile row and a downward sweep from row to row. It is one flat
ASAP7 hard macro with two lanes, 16 two-port SRAM macros and an L-shaped
outline that leaves the north-east quarter to the ISP statistics block. It
comes in two speed grades from the same RTL and outline: `smr` at 1.35 GHz
and `smr_1500` at 1.5 GHz. A one-lane derivative, `smr_l1`, for a second
SoC at half the pixel rate, is release 1.4.

<img src="doc/smr_layout.png" width="320" alt="routed smr layout">

## Releases 1.3 and 1.3.1

A chip that has taken a block's base layers can take a later fix on metal
only, and release 1.2 had no spare cells for one. Release 1.3 puts 64
spare islands into the base layers of both grades: 15 spare cells each (2
scan flip-flops, a clock gate, inverters, buffers, NAND2, NOR2, AOI22,
OAI22, XOR2 and a delay cell) with their own tie cells, 1,088 cells a
grade, fixed before placement, within 15 um of every register, on no scan
chain, with the flip-flops behind a gate on the nearest free leaf of the
tree whose enable is tied low. The RTL (frozen at 784381d), outline, pins,
modes, constraints, locked limits and LEF views stay; the layouts were
placed and routed again, so the chip reloads the other views and balances
`clk` to the new insertion delay (`doc/integration.rst`, section 13).

Release 1.3.1 is the first metal-only change, `smr_1500_eco1`, a script
and a change list (`eco/smr_1500_eco1.txt`) on the grade's release 1.3
database. It puts the spare delay cell of island 18 into the path of the
grade's input of least hold margin at FF, `s_axis_tdata[64]`, and
reroutes only the nets that it touched. In release 1.3's own views no
input was under the 10 ps target any more (least 11.32 ps), so the change
took the least one, by the rule of its list generator. The chip reloads
the grade's netlist, both SPEF files, both Liberty views and the GDS
(section 14).

All three were built and signed off by one `make signoff` on a clean
checkout of commit 7d7630a beside the locked files, each to GDS with its
views, the project's own checks and the whole sign-off run, in 69 minutes:

- `smr`, release 1.3: **SIGNOFF PASS** (run 034, 29 checks, the lock and
  the 2.25% drop goal included).
- `smr_1500`, release 1.3: **SIGNOFF PASS** (run 035, 29 checks).
- `smr_1500_eco1`, release 1.3.1: **SIGNOFF PASS** (run 036, 30 checks,
  `[frozen]` with release 1.3's final DEF as start included).

The project's drop share check and power budget passed in each. Record and
release 1.2 comparison: `runs/034_clean_signoff.rst`, summaries
`runs/signoff_011_smr.txt`, `runs/signoff_012_smr_1500.txt` and
`runs/signoff_013_smr_1500_eco1.txt`. CI (`.ci/run`) passed on a clean
checkout of the same commit in 22 minutes (1,294 s), the change included.
Later commits change only documents, run records, `runs/signoff.csv`, the
layout pictures and `signoff/pending`.

Release 1.2 stays buildable from commit a6d6f53, release 1.1 from 2db67a4
and release 1.0 from af78e90.

The targets of each grade and of the change against their measured
figures follow. Sign-off gives a figure unless the row names a command of
the same build; release 1.2's figure is in parentheses where it is
compared.

### `smr`, 1.35 GHz, release 1.3

The figures come from run 034.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 740.7 ps, 22 ps uncertainty, 5% OCV; at least +10 ps | +19.1 ps (+22.3) |
| Hold at SS and FF | 8 ps uncertainty | +8.0 ps (FF), +25.4 ps (SS) |
| Scan shift | 200 MHz | +2,589 ps setup, +8.0 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +17.1 to +24.3 ps, 3.1 to 3.5% SLVT |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles |
| Placed cells | about 78,000 (ceiling 156,000) | 65,243 (57,257 synthesized), 1,088 of them spare |
| Outline | L, die area 30,800.0 to 30,800.5 um2 | 30,800.25 um2, 175.50 um square less its 87.75 um north-east quarter |
| Static IR drop | 3% per rail, the block's own share 2.25% | 1.15% VSS, 1.07% VDD |
| Scan | 16 chains within one flip-flop, shift and capture, no spare on a chain | 16 chains of 841 or 842, `make scan-shift` and `make scan-capture` pass |
| Router and DRC | no violation | 0 and 0 |
| Equivalence, final netlist to RTL | proved | proved, with the gate copies checked and folded (`tools/README.rst`) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 100% and 85% |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | `views/`, LEF as release 1.2's, load check passes |
| Spare islands | 64 of 15 cells and 2 ties, 1,088 cells, every register within 15 um (`make check-floorplan-final`) | 1,088 by name, 12.8 um at most |
| SLVT cells | at most 6,797 (`make vt-share`) | 3,304, 5.06% (5,338) |
| Mean register arrival at SS | at most 244 ps (`make clock-report`) | 234.0 ps (241.4) |
| Register skew at SS | at most 22 ps over all registers | 20.3 ps; 12.9, 12.8 and 20.3 ps by region (22.0) |
| Power at TT | at most 196.6 mW, release 1.2 plus 1.0 mW | 195.6 mW (195.6); spare cells 0.03 mW (`make power-budget`) |
| Recovery targets of release 1.2 | hold buffers 1,500 (300 on SRAM pins), power 192.6 mW, logic 62.0, clock 13.0, 20 ps skew in each region | **3,080 (1,225)**, **195.6**, **65.1**, **13.7 mW**, **20.3 ps** in the south-west |

### `smr_1500`, 1.5 GHz, release 1.3

The figures come from run 035.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 666.6 ps, 22 ps uncertainty, 5% OCV; at least +10 ps | +12.9 ps (+14.1) |
| Hold at SS and FF | 8 ps uncertainty | +5.7 ps (FF), +20.4 ps (SS) |
| Scan shift | 200 MHz | +2,650 ps setup, +5.7 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +11.8 to +16.7 ps, 12.1 to 13.5% SLVT |
| Placed cells | about 78,000 (ceiling 156,000) | 66,027 (57,995 synthesized), 1,088 of them spare |
| Static IR drop | 3% per rail, the block's own share 2.25% | 1.17% VSS, 1.29% VDD |
| Scan, router and DRC, equivalence, views | as for `smr` | pass, 0 and 0, proved, `views/smr_1500/` with its load check |
| Spare islands | as for `smr` | 1,088 by name, 12.8 um at most |
| SLVT cells | at most 11,131 | 6,726, 10.19% (9,937) |
| Mean register arrival at SS | at most 255 ps | 240.2 ps (243.9) |
| Register skew at SS | at most 22 ps over all registers | 21.2 ps; 16.8, 21.1 and 20.0 ps by region (20.5) |
| Power at TT | at most 218.6 mW | 217.4 mW (217.6); spare cells 0.04 mW |
| Recovery targets of release 1.2 | hold buffers 1,800 (300 on SRAM pins), power 213.7 mW, logic 69.0, clock 14.0, 20 ps skew in each region | **2,934 (1,143)**, **217.4**, **72.6**, **15.2 mW**, **21.1 ps** in the south-east |

### `smr_1500_eco1`, release 1.3.1

The figures come from run 036, against release 1.3 of the grade (run 035).

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS with `[frozen]`: base layers, placement, pins, pin order, outline, logic, clock tree, and M8 to M9 | SIGNOFF PASS, 30 checks, frozen 10 of 10 items |
| Metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0; 1 spare delay cell used, 4 nets rerouted |
| LEF | byte for byte release 1.3's (`make change-lef`) | equal |
| Input hold margin at FF | at least 10 ps at every input (`make abstract-check`, with 1% of the arc on top) | 11.44 ps least (`s_axis_tdata[30]`); `s_axis_tdata[64]` from 11.32 to 58.70 ps |
| Every arc within its budget at SS and FF | load check on the change's views | pass; `s_axis_tdata[64]` keeps 78.1 ps of setup at SS |
| Closure rules of release 1.3 | setup +10 ps, SLVT, drop, arrival, skew | +12.9 ps, 6,726 SLVT, 1.29% VDD, 1.17% VSS, 240.2 ps, 21.2 ps |

Power and every figure that involves the SRAM macros rest on their
typical-only timing view and on the specification's power estimate (1.0 mW
a macro at 1.35 GHz, 1.11 mW at 1.5 GHz), so they are estimates.

## Release 1.4: one-lane derivative `smr_l1`

`smr_l1` is `smr` at `LANES` = 1 behind a top of its own with a 128-bit
cost stream and a 16-bit label stream, 8 SRAM macros and a rectangular
outline of 120.744 x 97.200 um, for a SoC that needs one 128-pixel tile
row every 136 cycles (`doc/specification.rst`, section 20;
`doc/interface.rst`, section 11). Release 1.4 hands it off: the views in
`views/smr_l1/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and
the loop report, each compared with a rebuild by sign-off), the
integration notes in `doc/integration.rst`, section 15, and the layout
pictures below. The outline is a locked limit. `make GRADE=smr_l1` builds
it with the shared flow library, which takes the design's settings folder
(`flow/smr_l1`) from make and stops without it.

<img src="doc/smr_l1_placement.png" width="420" alt="placed smr_l1 by unit">
<img src="doc/smr_l1_layout.png" width="320" alt="routed smr_l1 layout">

One `make signoff` on a clean checkout of commit b9fc83e beside the
locked files built all four layouts and signed them off in 95 minutes:
**SIGNOFF PASS** for `smr` (29 checks), `smr_1500` (29), `smr_1500_eco1`
(30) and `smr_l1` (29, the locked outline and the rebuilt views included),
every project check passing and the released layouts equal to their sums.
The derivative's layout there equalled run 041's, and its final DEF,
netlist and GDS then joined `signoff/released_layouts.sha256`. The figures
below come from run 041, which the release run (run 045) repeated exactly.
Later commits change only documents, run records, pictures, the sums and
`signoff/pending`. CI (`.ci/run`) passed on a clean checkout
of commit c36a8e8, which holds the derivative's sums, in 1,508 s (25
minutes): all four layouts with their checks, the check cases and the 12
released files equal to their sums.

| Target | Specification | Measured, run 041 (run 040) |
|---|---|---|
| Setup at SS | at least +10 ps | +19.1 ps (+19.0) |
| Hold at SS, TT and FF | met | +29.8, +17.7, +10.2 ps (+38.3, +21.8, +13.5) |
| Scan shift | 200 MHz | +2,581 ps setup, +10.2 ps hold |
| Port budgets | 296, 370 and 333 ps | met, every arc within its limit at SS and FF (`make abstract-check`) |
| Input hold margin at FF, Liberty view | at least 10 ps plus 1% of the arc | 14.33 ps, `s_axis_tdata[47]` (20.73) |
| Hold buffers | at most 1,800 | 1,713, 507 on SRAM pins (2,421) |
| SLVT cells | at most 25% of logic cells, at most 1,846 | 1,846, 5.6% |
| Row-sweep loops at SS | met, SLVT share reported | +19.7 and +12.5 ps, 4.5 and 5.1% SLVT |
| Register skew at SS | at most 22 ps over all registers | 16.5 ps, mean arrival 200.2 ps |
| Power at TT | at most 102 mW | 97.8 mW (97.9), SRAM group 65.4, logic 32.5 |
| Static IR drop | within 2.25% per rail | 1.05% VDD, 0.91% VSS |
| Router and DRC | no violation | 0 and 0; seeds 1 to 4 clean as well |
| Throughput | one row every 136 cycles | 136 |
| Die area | 11,736.0 to 11,736.5 um2 | 11,736.3 um2 |
| Placed cells | ceiling 60,000 | 33,077 (29,087 synthesized), 510 spare |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30 and 17 of 20 |

The hold margin of every input is now held on the inputs' own paths: the
ECO stage keeps 10 ps, lowers the inputs' minimum delay by 2 ps for hold
repair alone, and puts one delay buffer in front of each end under the
margin (7 buffers), in place of the stage's hold repair, which had padded
ends that met the margin until its buffer cap (715 buffers in run 040).
The abstract check loads the views with test blocks abutting the west and
south edges, and refuses a pin on the north edge. Records:
`runs/041_release_1_4.rst`, summary `runs/signoff_016_smr_l1.txt`, clock
report `runs/clock_report_041.txt`.

## Status

Closed in releases 1.3 and 1.3.1: spare islands in both grades, counted by
name with their reach to every register in both final layouts and refused
when an island is taken out or a spare renamed; spare flip-flops clocked
through their gates on the tree's leaves, off every scan chain, with the
chains' lengths held by the shift run; both grades signed off with the
closure rules of release 1.2 (setup floor, SLVT count, drop, mean arrival,
skew over all registers) and power within 1.0 mW of release 1.2; the
metal-only change stage, its own configuration with `[frozen]`, views
and load check, and `make signoff` running both grades and then the change
from a clean checkout; CI builds the change too.

Open, each with its figure in `signoff/pending`: the recovery targets of
release 1.2 that release 1.3 still misses (hold buffers, power, logic and
clock power, and the region skew of 20 ps in `smr`'s south-west and the
grade's south-east region), the overflow at the start of detailed routing
(30 edges in `smr`, 4 in the grade, which the router routes clean), and
three control mutants that survive, from release 1.0.

Weak: release 1.3 of the grade has no input under the 10 ps hold target
(least 11.32 ps), so the change took the input of least margin by the list
generator's rule, not by a miss; `smr`'s least input hold margin at FF is
8.8 ps (`s_axis_tdata[13]`), within budget but thin; sign-off 1.6d did not
refuse spare flip-flops with tied clock pins, so the review's failing case
for the spare gates (design review E2) was not seen; the spare gates'
enable is tied low, so the flow's own timer passes no edge to the spare
flip-flops and the clock reports list the gates' clock pins instead; the
equivalence proof covers the final netlist with the SRAM gates' copies
folded back after a structural check; the scan capture takes the SRAM read
data from the simulation; the load check uses a test abstract in the
notch, not the statistics block's.

For the derivative `smr_l1`, closed in release 1.4: the locked outline, the
flow library's settings folder from make, the input hold margin on the
inputs' own paths with 1,713 hold buffers, the abstract check with its
neighbours on the west and south edges, the committed views with the loop
report, the integration notes, the placement picture, the SLVT line of the
floorplan checks over logic cells only, and the wider DRC and mutant draws.
Open for it, in `signoff/pending`: three control mutants of the default
draw survive (17 of 20, the bar is 14), and six of the draws with seeds 1
and 2, none of which can change a port by reading of the RTL. Weak: sign-off
1.6d counted the continuous assignments of `smr.sv` and `smr_l1.sv` as
lines, so the review's case for toggle coverage at one lane (design review
L2) was not seen; the router's fault at the SRAM pins is cured by a V4
obstruction in the die's corner, found by trials, and its cause inside the
router was inferred, not read; the abstract check's test blocks leave a
band of 2.16 um along the shared edges, so it shows that the pins can be
reached from the neighbours' side, not that they line up with a real
neighbour's pins; the DRC draws located by `scripts/drc_windows.py` cover
about half of each grade's die and two thirds of the derivative's, not all
of it.

The RTL is frozen at commit 784381d, and with it the outline: the die is
the 175.50 um square less its north-east quarter of 87.75 um, 23,100.2 um2.

## Hand-off views

`make views` builds the views of a grade into `build/GRADE/views/` from the
final database: the GDS, the LEF abstract of the L with its OVERLAP outline,
Liberty at SS and at FF (each from a session with that corner alone), the
routed netlist with its scan chains, SPEF and the functional and scan shift
SDC for integration. `make copy-views` refreshes the committed LEF and
Liberty (`views/` for `smr`, `views/smr_1500/` for the grade and
`views/smr_1500_eco1/` for the change) and every view of the derivative
with its loop report (`views/smr_l1/`), which sign-off compares with the
rebuilt ones. `make abstract-check` loads the LEF and each Liberty view as a
chip floorplan would, places a neighbour that fills the notch, routes chip
nets past it, and checks the pins, the size and every port's arc against its
budget. `doc/integration.rst` describes the views, the notch, the pins, the
clock, the budgets, power and scan for the chip team, with the grade in its
section 10, release 1.3 and the spare islands in section 13, release 1.3.1
in section 14 and the derivative in section 15. For the derivative the
abstract check places test blocks against its west and south edges instead
of the notch's neighbour.

## Using the repository

`GRADE=smr_1500` on make's command line selects the 1.5 GHz grade for any
target below, `GRADE=smr_1500_eco1` the metal-only change on it, from its
final stage on, and `GRADE=smr_l1` the one-lane derivative; without any,
make builds the 1.35 GHz grade `smr`.
Each builds into its own folder under `build/`. The change's database is a
copy of the grade's final one with the connections of
`eco/smr_1500_eco1.txt` made, so make builds the grade first, and the
grade's scripts and database are never edited for it.

The test command is `make ci`, which `.ci/run` calls. It runs three chains
side by side: `smr`, `smr_1500` with its change, and `smr_l1` at its own 4
threads, every check against its bad inputs once `smr` and `smr_l1` stand,
and the released layouts' sums. For each grade it
builds the layout from the RTL through detailed routing, the ECO stage and
GDS (about 2 minutes on 8 threads), builds the hand-off views, and checks
the slack and router violations, the floorplan, spare and scan targets on
the placed and final layouts, the constraints before routing, the clock tree
and its regions, the four loops, the SLVT count and share, the hold buffers,
a shift through every scan chain and a capture cycle through all of them,
the equivalence of the final netlist with the RTL, the abstract load check
and sign-off's lock, design and bench groups. It then builds the change on
the grade with the same checks of its layout, compares its LEF with the
grade's and sees its hold margin check refuse a thinner input. For `smr` it
also runs sign-off's coverage and mutant groups, the four-state reset run
and the SRAM wrapper test. The derivative's chain builds its layout to GDS
with its views and runs the same checks of its layout, the whole abstract
check among them, and sign-off's lock, design, bench, coverage and mutant
groups on its own bench. The released layouts' sums include the
derivative's from release 1.4 on.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | one stage each, under `build/GRADE/` |
| `make views`, `copy-views`, `abstract-check` | hand-off views, their committed copies, their load check |
| `make unit-timing`, `loop-report`, `vt-share`, `clock-report`, `hold-report` | reports of the final layout |
| `make check-floorplan`, `check-floorplan-final` | floorplan, spare and scan targets of the placed and of the final layout |
| `make scan-shift`, `scan-capture` | shift, and load, capture and unload, through every chain of the final netlist |
| `make power-budget` | power by group and cell class from the last whole sign-off run |
| `make eco-list` | the change list of release 1.3.1 from the grade's committed views |
| `make layout-image` | `doc/smr_layout.png`, `doc/smr_1500_layout.png`, `doc/smr_1500_eco1_layout.png` or `doc/smr_l1_layout.png` |
| `make GRADE=smr_l1 placement-picture` | `doc/smr_l1_placement.png`, placed cells by unit |
| `make signoff-grade` | the whole sign-off run of one grade or of the change, with the project's own checks, the drop share and the power budget |
| `make signoff` | `signoff-grade` for `smr`, `smr_1500` and `smr_1500_eco1` in turn, the derivative's checks and whole run, then `released-sums` |
| `make released-sums` | the rebuilt released layouts against their sums |
| `make derivative-sums` | the derivative's layout against run 040's sums; equal when the settings folder came from make, and different since run 041's hold fix changed the layout |
| `make GRADE=smr_l1 unit-size` | cells, flip-flops and area of the synthesized netlist by unit |
| `make ci` | the CI checks above, both grades, the change and the derivative |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder. The tools that each step needs, with their
versions, are listed in `tools/README.rst`. The sign-off command `signoff`
is needed for `make early`, `make signoff` and `make ci`. Only its
SIGNOFF PASS verdict counts as signed off.

## Documents

- `doc/specification.rst`: the design, formats, timing, floorplan and test plan, the grade in section 18, the spare cells and metal-only change in section 19 and the derivative in section 20.
- `doc/interface.rst`: ports, stream rules and port timing, the derivative's streams in section 11.
- `doc/integration.rst`: the views and what the chip team must do.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/runs.rst`: the table of runs and their records.
