# Noakhali-SMR

`smr` is the focus-stack selection-map regularizer of the camera ISP. For every
pixel it takes the focus costs of up to 16 frames and returns the frame label of
least belief with an 8-bit margin, by semi-global min-sum message passing over tiles
of 128 columns. It is one flat ASAP7 hard macro at 1.35 GHz with two lanes and 16
two-port SRAM macros. The outline is an L, because the north-east quarter is notched
for the ISP statistics block. The same RTL gives a 1.5 GHz grade (`smr_1500`) and,
behind a top of its own, a one-lane derivative (`smr_l1`). Changes on released
layouts (`smr_eco1`, `smr_1500_eco1`, `smr_eco2`, and the scan enable repairs
`smr_eco3`, `smr_1500_eco2` and `smr_l1_eco1`) carry fixes to chips that hold a
release.

<img src="doc/smr_layout.png" width="320" alt="routed smr layout">

## 1 Targets and results

The targets of `smr` are listed below against release 1.3, built from commit 7d7630a
and signed off in run 034. Sign-off gives each figure unless the row names a command
of the same build. Release 1.2's figure is given in parentheses where it is
compared, and a figure in bold misses its target.

| Target | Specification | Measured |
|---|---|---|
| Setup at SS 0.63 V 100 C | 740.7 ps, 22 ps uncertainty, 5% OCV, at least +10 ps | +19.1 ps (+22.3) |
| Hold at SS and FF, functional mode | 8 ps uncertainty | +8.0 ps (FF), +25.4 ps (SS) |
| Input hold margin at FF | at least 10 ps at every input, with 1% of the arc on top (`make abstract-check`) | **8.8 ps** (`s_axis_tdata[13]`); 13.34 ps (`scan_in[10]`) in `smr_eco1`, where `s_axis_tdata[13]` has 51.23 ps |
| Row-sweep loops at SS | met, SLVT share reported | +17.1 to +24.3 ps, 3.1 to 3.5% SLVT |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles |
| Placed cells | about 78,000, ceiling 156,000 | 65,243 (57,257 synthesized), 1,088 of them spare |
| Outline | L, die area 30,800.0 to 30,800.5 um2 | 30,800.25 um2, 175.50 um square less its 87.75 um north-east quarter |
| Static IR drop | 3% per rail, the block's own share 2.25% | 1.15% VSS, 1.07% VDD |
| Scan | 16 chains within one flip-flop, no spare on a chain, shift at 200 MHz | 16 chains of 841 or 842, `make scan-shift` and `make scan-capture` pass |
| `scan_en` in shift | 2.0 ns budget, setup and hold met at every SE pin and clock gate (`make scan-enable`) | setup +2,129.9 ps, hold **-53.2 ps** at SS and **-32.7 ps** at FF into the SE pin on the port net (run 060); in release 1.3.4 (`smr_eco3`, run 066) `scan_en` hold +90.1 ps at SS and +48.4 ps at FF (`make scan-enable`), and sign-off's shift hold +25.6 and +8.0 ps over every path |
| Router and DRC | no violation | 0 and 0 |
| Equivalence, final netlist to RTL | proved | proved, with the gate copies checked and folded |
| Coverage and mutants | 90% lines and branches, 26 of 30 mutants, 14 of 20 control | 100% and 100%, 100% and 85% |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built, LEF as release 1.2's, load check passes |
| Spare islands | 64 of 15 cells and 2 ties, every register within 15 um (`make check-floorplan-final`) | 1,088 cells by name, 12.8 um at most |
| SLVT cells | at most 6,797 (`make vt-share`) | 3,304, 5.06% (5,338) |
| Clock at SS (`make clock-report`) | mean register arrival at most 244 ps, skew at most 22 ps over all registers | 234.0 ps (241.4), skew 20.3 ps (22.0), by region 12.9, 12.8 and 20.3 ps |
| Power at TT | at most 196.6 mW, release 1.2 plus 1.0 mW | 195.6 mW (195.6), spare cells 0.03 mW |
| Recovery targets of release 1.2 | hold buffers 1,500 (300 on SRAM pins), power 192.6 mW, logic 62.0, clock 13.0, skew 20 ps in each region | **3,080 (1,225)**, **195.6**, **65.1**, **13.7 mW**, **20.3 ps** in the south-west |

Release 1.3.2 lifts the input hold margin on metal: `smr_eco1` puts a spare delay
cell of an island beside the west port channel into the path of
`s_axis_tdata[13]`, with no cell added, removed, moved or resized, the LEF of
release 1.3, its SDC within 0.01 ps and every other figure above unchanged (run 046,
record `runs/046_release_1_3_2.rst`).
Release 1.3.3 (`smr_eco2`) changes the function on top of `smr_eco1`: a row held
by a pause inside a strip leaves the block after 256 cycles of rest, so a source
may wait for a row's output before it sends the next (Noakhali-SMR Specification
section 21). It adds 44 cells on fill sites with no start cell moved, keeps the LEF
of release 1.3, setup +19.1 ps, hold +8.0 ps, power 195.6 mW and the least input
hold margin at 12.91 ps (`scan_in[10]`), and equals `smr_eco1` at every port in
every cycle of the twelve locked scenarios (runs 052 and 055, record
`runs/052_release_1_3_3.rst`).
Release 1.3.4 (`smr_eco3` on `smr_eco2`, `smr_1500_eco2` on `smr_1500_eco1`)
and release 1.4.1 (`smr_l1_eco1` on `smr_l1`) put a spare buffer and a spare delay
cell beside the `scan_en` pin in front of its tree, on metal, and move the SE pins
of the port net to a leaf net. Every other figure of their starts stands within
0.1 ps, with the LEF byte for byte (runs 066 to 068, record `runs/059_scan_enable.rst`).
Power and every figure that involves the SRAM macros rest on the macros'
typical-only timing view and an estimate of 1.0 mW a macro.

## 2 Releases

Each released configuration below was first built and signed off by one `make
signoff` on a clean checkout of its commit beside the locked files, the last on
commit f3e9cd9 (runs 053 to 058, 10,225 s). The shift SDC then timed `scan_en` in
scan shift, where a case analysis had left it untimed, and every configuration was
signed off again: `make signoff-grade` of each, one at a time, in a checkout beside
the locked files with an empty home folder (runs 060 to 068, 11,760 s). Runs 060 to
062 began on commit 6abdb1d, and the checkout moved during run 062 to commit
791a47c, which adds the released sums and changes documents only.
The six earlier layouts miss hold into the SE pins that hang on the `scan_en` port
net, and their sign-off is OPEN on the rows of `signoff/pending`. Release 1.3.4
(`smr_eco3`, `smr_1500_eco2`) and release 1.4.1 (`smr_l1_eco1`) mend the tree on
metal and pass (record `runs/059_scan_enable.rst`). The released layouts and their
built GDS, netlist and SPEF equal their sums in `signoff/released_layouts.sha256`
(45 files). CI (`.ci/run`) passed on a clean checkout of commit 791a47c with an
empty home folder in 2,089 s, with 65 cases and 45 files equal, while sign-off runs
of this round shared the machine, and on a clean checkout of commit cb888b4 with
the machine to itself in 1,798 s, with the same 65 cases and 45 files. Later
commits change documents and run records only.

The table gives each configuration's release and its verdict in the run of this
round.

| Release | Configuration | What it is | Built from | Sign-off run | Verdict |
|---|---|---|---|---|---|
| 1.3 | `smr` | the macro at 1.35 GHz | 7d7630a | 060 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.3 | `smr_1500` | the 1.5 GHz grade | 7d7630a | 063 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.3.1 | `smr_1500_eco1` | metal-only change on `smr_1500` | 7d7630a | 064 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.4 | `smr_l1` | one-lane derivative | b9fc83e | 065 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.3.2 | `smr_eco1` | metal-only change on `smr`'s release 1.3 for its thin input `s_axis_tdata[13]` | 039b33e | 061 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.3.3 | `smr_eco2` | functional change on `smr_eco1`: a row held by a pause inside a strip leaves the block; 44 added cells, new base layers | f3e9cd9 | 062 | SIGNOFF OPEN, `scan_en` hold in shift |
| 1.3.4 | `smr_eco3` | metal-only change on `smr_eco2`: a spare buffer and delay cell in front of the `scan_en` tree | 9125cdd | 066 | SIGNOFF PASS |
| 1.3.4 | `smr_1500_eco2` | the same change on `smr_1500_eco1` | 9125cdd | 067 | SIGNOFF PASS |
| 1.4.1 | `smr_l1_eco1` | the same change on `smr_l1` | 9125cdd | 068 | SIGNOFF PASS |

Release 1.2 can still be built from commit a6d6f53, release 1.1 from 2db67a4 and
release 1.0 from af78e90.

## 3 Open points

The thin input hold margin of `smr`'s release 1.3 (section 1) is closed on metal by
`smr_eco1`, and the `scan_en` hold in shift by releases 1.3.4 and 1.4.1. Every
target that is still missed has a row of its own in `signoff/pending`. The rows of
`smr` hold for `smr_eco1`, `smr_eco2` and `smr_eco3`, and those of `smr_1500` for
its changes, with the same figures. The README's figures come from commits 7d7630a
(release 1.3), f3e9cd9 (release 1.3.3's run), 6abdb1d and 791a47c (the sign-off
runs and the CI of this round), as each sentence says.

| Row | Figure |
|---|---|
| `smr:slack:hold/shift/*`, `smr_eco1:…`, `smr_eco2:…` | `scan_en` hold in shift -53.2 ps at SS and -32.7 ps at FF into the SE pin on its port net (-53.0 and -32.5 ps in `smr_eco2`), mended in `smr_eco3` |
| `smr_1500:slack:hold/shift/*`, `smr_1500_eco1:…` | -43.6 ps at SS and -26.9 ps at FF (-27.6 ps in `smr_1500_eco1`), two SE pins on the port net, mended in `smr_1500_eco2` |
| `smr_l1:slack:hold/shift/*` | -42.4 ps at SS and -29.8 ps at FF, 29 SE pins, mended in `smr_l1_eco1` |
| `GRADE:electrical:port_buffers` of the same six | the `scan_en` port net reaches an SE pin with no buffer |
| `smr_hold_buffers`, `smr_1500_hold_buffers` | 3,080 hold buffers against 1,500 (1,225 on SRAM pins against 300), 2,934 against 1,800 (1,143 against 300) |
| `smr_power`, `smr_1500_power` | at TT 195.6 mW against 192.6, logic 65.1 against 62.0 and clock 13.7 against 13.0, and 217.4 mW against 213.7, 72.6 against 69.0 and 15.2 against 14.0 |
| `smr_region_skew`, `smr_1500_region_skew` | at SS 20.3 ps in the south-west region and 21.1 ps in the south-east, against 20 ps |
| `project:route_overflow`, `smr_1500_route_overflow` | 30 and 4 edges over at the start of detailed routing, routed clean |
| `project:control_mutants` | 17 of 20 control mutants caught in `smr`, `smr_eco2` and `smr_l1`, no survivor changing a port |

The layout flow times the functional mode only, in which `scan_en` is constant, so
it builds the `scan_en` tree without a port buffer and without hold repair. The
released layouts are frozen, so the flow was not changed, and a new layout of any
configuration needs both before its scan shift can pass.

Some checks cover less than their names suggest. The equivalence proof folds the
SRAM gates' copies back after a structural check, and the scan capture takes the
SRAM read data from the simulation. The load check uses test neighbours, so it shows
that the pins can be reached, not that they line up with a real neighbour's. The DRC
draws cover about half of each grade's die and two thirds of the derivative's.
Sign-off 1.6d did not show the failing cases of rows E2 (spare flip-flops with tied
clock pins) and L2 (toggle coverage at one lane) of Noakhali-SMR Design Review.
`smr_eco1`'s integration SDC differs from release 1.3's by 0.01 ps in each port
delay, because another register stands nearest the unchanged mean clock arrival.
`smr_eco2` needs new base layers, because the spare cells hold two flip-flops on an
ungated clock and the change needs nine. Its integration SDC moves port delays by
at most 0.44 ps against release 1.3's. Sign-off holds a bench to twelve runs, so
`smr_eco2`'s bench list holds its scenario and eleven locked runs, and the twelfth
(`lane_costs`) runs on the patched RTL only in the lock-step run. Its chains differ
by 10 (chain 9 holds its nine flip-flops), against 1 in the other layouts. The
exact timing of the flush was measured with a probe of the sequencer during the
writing of its scenario; the committed scenario judges it from the ports.
The derivative's input slice is placed about 50 um east of its pins, with every
port of its stream within budget; a floorplan change waits for a later release
of the derivative (`runs/041_release_1_4.rst`).

## 4 Building and testing

The test command is `make ci`, which `.ci/run` calls. It builds the configurations
side by side from the RTL through GDS with their views and checks, and each change
once its start's final database stands, beside the rest of the start's chain and
the check cases. For `smr_eco2` CI runs only the change's stage with its netlist
proof, the four-state check, the equivalence, the lock-step run, the load check of
its views and the GDS, netlist and SPEF views that the sums hold (`make
sum-views`). For `smr_eco3`, `smr_1500_eco2` and `smr_l1_eco1` it runs the stage,
`make scan-enable`, the equivalence, the LEF comparison and the summed views. Their
other project checks, the gate-level run of `smr_eco2`'s scenario and every
sign-off run are left to `make signoff`. CI runs every check against its bad inputs
and compares the released layouts and their built views with their sums.
`make signoff` is the release run.

`GRADE=` selects `smr` (the default), `smr_eco1`, `smr_eco2`, `smr_eco3`, `smr_1500`,
`smr_1500_eco1`, `smr_1500_eco2`, `smr_l1` or `smr_l1_eco1`, each built under
`build/GRADE/`. `build/` may be a link to a cache folder.
A stage runs again only when the content of its inputs changes. The main targets are
these.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | one stage each, under `build/GRADE/` |
| `make views`, `sum-views`, `copy-views`, `abstract-check` | every view of a configuration under `build/GRADE/views/`, the GDS, netlist and SPEF alone, the committed copies, their load check |
| `make unit-timing`, `loop-report`, `vt-share`, `clock-report`, `hold-report` | reports of the final layout |
| `make check-floorplan`, `check-floorplan-final` | floorplan, spare and scan targets of the placed and of the final layout |
| `make scan-shift`, `scan-capture` | shift, and load, capture and unload, through every chain of the final netlist |
| `make scan-enable` | worst setup and hold in scan shift at SS and FF of every SE pin on the `scan_en` tree, flip-flops and clock gates apart |
| `make xcheck` | the four-state reset run on the configuration's own RTL and top |
| `make power-budget` | power by group and cell class from the last whole sign-off run |
| `make GRADE=smr_1500_eco1 eco-list`, `GRADE=smr_eco1 eco-list` | the change list of release 1.3.1 from `smr_1500`'s committed views, and of release 1.3.2 from `smr`'s |
| `make layout-image`, `GRADE=smr_l1 placement-picture` | the routed layout picture `doc/GRADE_layout.png`, and `doc/smr_l1_placement.png` of placed cells by unit |
| `make GRADE=smr_l1 unit-size` | cells, flip-flops and area of the synthesized netlist by unit |
| `make GRADE=smr_eco2 lockstep`, `gate-sim`, `change-timing` | the released against the patched RTL on every locked scenario, the change's bench scenario on its final netlist, and the slack and clock arrival through every cell of the change |
| `make signoff-grade` | the whole sign-off run of one configuration, with the project's own checks, the drop share and the power budget |
| `make signoff` | the whole sign-off run of every configuration in turn, then `released-sums` |
| `make released-sums` | the rebuilt released layouts against their sums |

## 5 Hand-off views

The text views that name no tool are committed in `views/`, and sign-off compares
each with a rebuild. They are the LEF, Liberty at SS and FF, the functional and scan
shift SDC of both corners and the loop report at SS. The GDS, netlist and SPEF are
built by `make views` from the release commit and are not committed. Their SHA-256
sums stand in `signoff/released_layouts.sha256`, which `make released-sums`
compares. Noakhali-SMR Integration Notes says which views each configuration commits
and which it builds.

## 6 Tools

- the sign-off command `signoff`, whose SIGNOFF PASS verdict alone counts as signed off,
- the synthesis, layout, simulation and equivalence tools, listed with their versions in [tools/README.rst](tools/README.rst),
- OpenROAD for pictures and reports, and KLayout for the GDS merge,
- Verilator, Python 3 and make.

## 7 Documents

- [Noakhali-SMR Specification](doc/specification.rst): the design, formats, timing, floorplan and test plan.
- [Noakhali-SMR Interface](doc/interface.rst): ports, stream rules and port timing.
- [Noakhali-SMR Integration Notes](doc/integration.rst): the views and what the chip team must do.
- [Noakhali-SMR Design Review](doc/design_review.rst): review findings and the runs that cover them.
- [Runs of the smr layout](runs/runs.rst): the table of runs and their records.
- [Noakhali-SMR Releases](runs/releases.rst): each release with its targets and figures.
