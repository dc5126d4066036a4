# Noakhali-SMR

`smr` is the selection-map regularizer of the camera ISP's focus-stack path.
For every pixel it takes the focus costs of up to 16 frames and returns the
frame label of least belief with an 8-bit margin, using semi-global min-sum
message passing over tiles of 128 columns: a forward and a backward sweep
along each tile row and a downward sweep from row to row. It is one flat
ASAP7 hard macro with two lanes, 16 two-port SRAM macros and an L-shaped
outline that leaves the north-east quarter to the ISP statistics block. It
comes in two speed grades from the same RTL and outline: `smr` at 1.35 GHz
and `smr_1500` at 1.5 GHz.

<img src="doc/smr_layout.png" width="320" alt="routed smr layout">

## Release 1.1

Release 1.1 adds the 1.5 GHz grade `smr_1500` to release 1.0. Both grades
were built from a clean checkout of commit bc40b29 with `make signoff`, each
to GDS with its views, the project's own checks and the whole sign-off run:

- `smr_1500`: **SIGNOFF PASS** (run 026, record `runs/026_clean_signoff.rst`,
  summary `runs/signoff_007_clean_1500.txt`), 28 checks passed, and its own
  drop check at 2.25% passed. The lock check, which needs the locked files
  beside the checkout, was not applicable there. The same sign-off run,
  repeated beside them on the same layout, gave SIGNOFF PASS with 29 checks,
  the lock check included (run 028).
- `smr`: **SIGNOFF PASS** (run 027, summary `runs/signoff_008_clean.txt`), 29
  checks passed, with a layout byte for byte equal to release 1.0's, so the
  1.35 GHz figures are those of run 020.

CI (`.ci/run`) passed on a clean checkout of the same commit in 29 minutes,
while a sign-off run shared the machine. Later commits change only
documents, run records, the figures in `runs/signoff.csv` and
`signoff/pending`, and the CI target, which now builds the two grades side
by side: `.ci/run` passed on a clean checkout of commit 768cee7 in 17
minutes, with both final layouts byte for byte those of runs 026 and 027. Release 1.0 (1.35 GHz alone) stays buildable from commit
af78e90.

The targets of each grade against their measured figures follow, a table
for each grade. Sign-off gives a figure unless the row names a command of
the same build.

### `smr`, 1.35 GHz

The figures of the default grade come from run 020, whose layout run 027
rebuilt byte for byte.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 740.7 ps, 22 ps uncertainty, 5% OCV | +28.0 ps |
| Hold at SS and FF | 8 ps uncertainty | +9.4 ps (FF), +24.7 ps (SS) |
| Scan shift | 200 MHz | +2,622 ps setup, +9.4 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +39.5 to +44.4 ps, 9.7 to 10.7% SLVT |
| SLVT share | at most 25% of cells | 10.46% |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles |
| Placed cells | about 78,000 (ceiling 156,000) | 64,983 (57,257 synthesized) |
| Outline | L, die area 30,800.0 to 30,800.5 um2 | 30,800.25 um2, 175.50 um square less its 87.75 um north-east quarter |
| Static IR drop | 3% per rail | 2.25% VSS, 1.84% VDD |
| Power at TT |  | 198.1 mW, 130.6 mW in the SRAMs |
| Clock |  | 21.5 ps skew, mean arrival 252.7 ps (SS) |
| Scan | 16 chains within one flip-flop | 16 chains of 841 or 842 |
| Router and DRC | no violation | 0 and 0 |
| Equivalence, final netlist to RTL | proved | proved |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 100% and 85% |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | `views/`, load check passes |

### `smr_1500`, 1.5 GHz

The figures of the grade come from run 026.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 666.6 ps, 22 ps uncertainty, 5% OCV | +21.8 ps |
| Hold at SS and FF | 8 ps uncertainty | +7.6 ps (FF), +18.3 ps (SS) |
| Scan shift | 200 MHz | +2,660 ps setup, +7.6 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +15.4 to +20.7 ps, 19.1 to 20.0% SLVT (`runs/loop_report_026.txt`) |
| SLVT share | at most 25% of cells | 16.76% (`make GRADE=smr_1500 vt-share`) |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles |
| Placed cells | about 78,000 (ceiling 156,000) | 66,416 (57,995 synthesized) |
| Outline | L, die area 30,800.0 to 30,800.5 um2 | 30,800.25 um2, the outline of `smr` |
| Static IR drop | 3% per rail, the grade's own share 2.25% | 1.27% VSS, 1.16% VDD (`scripts/ir_share.sh`) |
| Power at TT |  | 219.6 mW, 144.7 mW in the SRAMs |
| Clock |  | 29.9 ps skew, mean arrival 272.0 ps (SS) |
| Scan | 16 chains within one flip-flop | 16 chains of 841 or 842 |
| Router and DRC | no violation | 0 and 0 |
| Equivalence, final netlist to RTL | proved | proved (`make GRADE=smr_1500 equivalence`) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 100% and 85% |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | `views/smr_1500/`, load check passes |

Power and every figure that involves the SRAM macros rest on their
typical-only timing view and on the specification's power estimate (1.0 mW
a macro at 1.35 GHz, 1.11 mW at 1.5 GHz), so they are estimates.

## Status

Closed in release 1.1: the grade `smr_1500` as a variant of the build, with
its own constraints, sign-off configuration, build folder and views; the
budget of release 1.0 at 666.6 ps by unit, which missed by up to 51.6 ps in
the belief units (run 021); the grade's synthesis and placement at 666.6 ps,
in which every unit met with no change of RTL and no hand-placed SLVT (run
022); its static drop, taken from 3.36% to 1.16% by moving every clock cell
onto the nearest M5 strap of its row (runs 023 and 024); the load check of both grades with a
neighbour block in the notch and chip nets routed past it; and CI over both
grades.

Open, each with its figure in `signoff/pending`:

- Sign-off refuses a tighter `ir_drop_pct` beside the locked 3%, so the
  grade's 2.25% is held by the project's own check on sign-off's figures
  (a 'tool:' row).
- The grade's clock tree is about 20 ps later at SS than release 1.0's and wider:
  29.9 ps of skew in sign-off against 21.5 ps, 32.7 ps in the project's
  clock report against 25.0 ps. The cause was not traced. The grade also
  has 4,287 hold buffers against 3,871.
- 18 global-route edges of the grade (7 in `smr`) are over by one track at
  the start of detailed routing; the router routes them clean.
- From release 1.0: the mean clock arrival and register skew of `smr`
  against run 006, and three control mutants that survive.

Weak: the grade's least input hold margin in its Liberty views is 4.7 ps at
SS (`s_axis_tdata[39]`), against 19.1 ps in `smr`, within budget but thin
for the chip's input paths (`doc/integration.rst`, section 10). Not
checked: scan capture is not simulated; the load check uses a test abstract
in the notch, not the statistics block's.

The RTL is frozen at commit 784381d, and with it the outline: the die is
the 175.50 um square less its north-east quarter of 87.75 um, 23,100.2 um2.

## Hand-off views

`make views` builds the views of a grade into `build/GRADE/views/` from the
final database: the GDS, the LEF abstract of the L with its OVERLAP outline,
Liberty at SS and at FF (each from a session with that corner alone), the
routed netlist with its scan chains, SPEF and the functional and scan shift
SDC for integration. `make copy-views` refreshes the committed LEF and
Liberty (`views/` for `smr`, `views/smr_1500/` for the grade), which sign-off
compares with the rebuilt ones. `make abstract-check` loads the LEF and each
Liberty view as a chip floorplan would, places a neighbour that fills the
notch, routes chip nets past it, and checks the pins, the size and every
port's arc against its budget. `doc/integration.rst` describes the views,
the notch, the pins, the clock, the budgets, power and scan for the chip
team, with the grade in its section 10.

## Using the repository

`GRADE=smr_1500` on make's command line selects the 1.5 GHz grade for any
target below; without it, make builds the 1.35 GHz grade `smr`. Each grade
builds into its own folder under `build/`.

The test command is `make ci`, which `.ci/run` calls. For each grade it
builds the layout from the RTL through detailed routing, the ECO stage and
GDS (about 2 minutes on 8 threads), builds the hand-off views, and checks
the slack and router violations, the floorplan and scan targets, the
constraints before routing, the clock tree and its regions, the four loops,
the SLVT share, the hold buffers, a shift through every scan chain, the
equivalence of the final netlist with the RTL, the abstract load check and
sign-off's lock, design and bench groups. For `smr` it also runs sign-off's
coverage and mutant groups, the four-state reset run, the SRAM wrapper test
and every check against its own bad inputs, which the grades share.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | one stage each, under `build/GRADE/` |
| `make views`, `copy-views`, `abstract-check` | hand-off views, their committed copies, their load check |
| `make unit-timing`, `loop-report`, `vt-share`, `clock-report`, `hold-report` | reports of the final layout |
| `make layout-image` | `doc/smr_layout.png`, or `doc/smr_1500_layout.png` |
| `make signoff` | the whole sign-off run with the project's own checks |
| `make ci` | the CI checks above, both grades |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder. The tools that each step needs, with their
versions, are listed in `tools/README.rst`. The sign-off command `signoff`
is needed for `make early`, `make signoff` and `make ci`. Only its
SIGNOFF PASS verdict counts as signed off.

## Documents

- `doc/specification.rst`: the design, formats, timing, floorplan and test plan, and the grade in section 18.
- `doc/interface.rst`: ports, stream rules and port timing.
- `doc/integration.rst`: the views and what the chip team must do.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/runs.rst`: the table of runs and their records.
