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

## Release 1.2

Release 1.2 recovers power and area from the clock tree and the hold fixing
of release 1.1 in both grades, with the RTL, outline, pins, modes,
constraints and locked limits unchanged. The clock tree is shallower: the
region taps are fed straight from the root, the tree builder's buffer
behind each gate is merged into the gate, and the tree cells are SLVT. The
SRAM ports hang on their group's gate fed from an SRAM trunk at the clock
pin, while a copy of that gate clocks the group's registers. Hold repair
takes the kit's delay cells, and the ECO stage sizes early gates and
recovers power. Because the registers are now clocked about 40 ps earlier,
this is a hand-off change: the chip must reload the views and balance
`clk` to the new insertion delay (`doc/integration.rst`, section 12).

Both grades were built from a clean checkout of commit d7d2fce, beside the
locked files, with `make signoff`, each to GDS with its views, the
project's own checks and the whole sign-off run:

- `smr`: **SIGNOFF PASS** (run 031, 29 checks, the lock and the 2.25%
  drop goal included), and the project's drop share check passed.
- `smr_1500`: **SIGNOFF PASS** (run 032, 29 checks, the lock and the drop
  goal included), and the project's drop share check passed.

Record and release 1.1 comparison: `runs/031_clean_signoff.rst`, summaries
`runs/signoff_009_clean.txt` and `runs/signoff_010_clean_1500.txt`.
CI (`.ci/run`) passed on a clean checkout of commit 2beb5a0, which adds only
the tools README to d7d2fce, in 17 minutes (1,034 s), with both final
layouts byte for byte those of runs 031 and 032. Later commits change only
documents, run records, `runs/signoff.csv`, the layout pictures and
`signoff/pending`.

The recovery targets are met for the clock's mean arrival and skew over all
registers, the drop, the setup floor and the SLVT count, and missed for
hold buffers, power and `smr`'s south-west region skew; each miss is
listed in `signoff/pending` with its best figure and cause
(`runs/030_clock_recovery.rst`). Release 1.1 stays buildable from commit
2db67a4 (tag v1.1) and release 1.0 from commit af78e90.

The targets of each grade against their measured figures follow, the
mission's first and then the recovery's. Sign-off gives a figure unless the
row names a command of the same build.

### `smr`, 1.35 GHz

The figures come from run 031.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 740.7 ps, 22 ps uncertainty, 5% OCV | +22.3 ps |
| Hold at SS and FF | 8 ps uncertainty | +9.6 ps (FF), +26.7 ps (SS) |
| Scan shift | 200 MHz | +2,606 ps setup, +9.6 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +22.8 to +35.4 ps, 7.1 to 8.6% SLVT |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles |
| Placed cells | about 78,000 (ceiling 156,000) | 64,659 (57,257 synthesized) |
| Outline | L, die area 30,800.0 to 30,800.5 um2 | 30,800.25 um2, 175.50 um square less its 87.75 um north-east quarter |
| Static IR drop | 3% per rail, the block's own share 2.25% | 1.23% VSS, 1.13% VDD |
| Scan | 16 chains within one flip-flop, shift and capture | 16 chains of 841 or 842, `make scan-shift` and `make scan-capture` pass |
| Router and DRC | no violation | 0 and 0 |
| Equivalence, final netlist to RTL | proved | proved, with the gate copies checked and folded (`tools/README.rst`) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 100% and 85% |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | `views/`, load check passes |
| Recovery: setup floor at SS | at least +10 ps | +22.3 ps |
| Recovery: SLVT cells | at most 6,797 | 5,338, 8.26% (`make vt-share`) |
| Recovery: mean register arrival at SS | at most 244 ps (`make clock-report`) | 241.4 ps (release 1.1: 270.4) |
| Recovery: register skew at SS | 22 ps over all, 20 ps in each region | 22.0 ps; 17.3, 18.0 and **21.3** ps (release 1.1: 25.0) |
| Recovery: hold buffers | at most 1,500, 300 on SRAM pins (`make hold-report`) | **3,687, 1,184** (release 1.1: 3,871, 2,031) |
| Recovery: power at TT | at most 192.6 mW | **195.6 mW** (release 1.1: 198.1) |
| Recovery: logic power (whole less SRAM group) | at most 62.0 mW | **65.0 mW** (67.5) |
| Recovery: clock tree and gates | at most 13.0 mW | **13.5 mW** (14.9) |

### `smr_1500`, 1.5 GHz

The figures come from run 032.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 666.6 ps, 22 ps uncertainty, 5% OCV | +14.1 ps |
| Hold at SS and FF | 8 ps uncertainty | +8.4 ps (FF), +26.1 ps (SS) |
| Scan shift | 200 MHz | +2,655 ps setup, +8.4 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | +18.7 to +22.5 ps, 15.8 to 16.5% SLVT |
| Placed cells | about 78,000 (ceiling 156,000) | 65,632 (57,995 synthesized) |
| Static IR drop | 3% per rail, the block's own share 2.25% | 1.38% VSS, 1.27% VDD |
| Scan, router and DRC, equivalence, views | as for `smr` | pass, 0 and 0, proved, `views/smr_1500/` with its load check |
| Recovery: setup floor at SS | at least +10 ps | +14.1 ps |
| Recovery: SLVT cells | at most 11,131 | 9,937, 15.18% (`make GRADE=smr_1500 vt-share`) |
| Recovery: mean register arrival at SS | at most 255 ps | 243.9 ps (release 1.1: 290.9) |
| Recovery: register skew at SS | 22 ps over all, 20 ps in each region | 20.5 ps; 17.3, 15.7 and 19.7 ps (release 1.1: 32.7) |
| Recovery: hold buffers | at most 1,800, 300 on SRAM pins | **3,586, 1,074** (release 1.1: 4,287, 1,746) |
| Recovery: power at TT | at most 213.7 mW | **217.6 mW** (219.6) |
| Recovery: logic power | at most 69.0 mW | **72.8 mW** (74.9) |
| Recovery: clock tree and gates | at most 14.0 mW | **15.2 mW** (16.0) |

Power and every figure that involves the SRAM macros rest on their
typical-only timing view and on the specification's power estimate (1.0 mW
a macro at 1.35 GHz, 1.11 mW at 1.5 GHz), so they are estimates.

## Status

Closed in release 1.2: the budget of release 1.1 by group and cell class,
with the leakage explained (2.06 of its 2.2 mW are the SRAM macros) and the
grade's later tree traced to a clock gate on the boundary of two regions
(run 029); the shallower tree, which meets the mean arrival in both grades
and the skew over all registers and in every region of the grade; the SRAM
gates with their enable slack reported (64.5 ps at SS at least); clock
cells placed on straps as the tree is built in both grades, and the 2.25%
drop share held by sign-off's own goal and the project's check in both
grades, which closes release 1.1's 'tool:' row; sizing recovery in the ECO
stage; the new views with their load check; the scan capture simulation of
both grades' final netlists, in CI.

Open, each with its figure in `signoff/pending`:

- Hold buffers, 3,687 and 3,586 against 1,500 and 1,800, with 1,184 and
  1,074 on SRAM pins against 300. The SRAM path is mostly wire from the
  clock pin, which does not scale with the corner, so lane 1's SRAMs lead
  their registers by about 20 ps at FF against the 48 ps that their write
  hold needs.
- Power: 195.6 and 217.6 mW against 192.6 and 213.7 mW, logic 65.0 and
  72.8 mW against 62.0 and 69.0, the tree and gates 13.5 and 15.2 mW
  against 13.0 and 14.0. The registers' clock pins (20.5 and 22.8 mW) and
  the last tree levels that drive them are set by the register count.
- `smr`'s south-west region skew, 21.3 ps against 20.
- Overflow at the start of detailed routing (3 edges in `smr`, 16 in the
  grade), which the router routes clean, and three control mutants that
  survive, from release 1.0.

Weak: the grade's least input hold margin in its new views is 3.5 ps at FF
(`s_axis_tdata[37]`), within budget but thin (`doc/integration.rst`,
section 12); the equivalence proof covers the final netlist with the SRAM gates'
copies folded back, and the copies rest on a structural check
(`scripts/fold_gate_copies.py`), because the checker gives no answer on a
gate copy; the scan capture takes the SRAM read data from the simulation;
the load check uses a test abstract in the notch, not the statistics
block's.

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
the SLVT count and share, the hold buffers, a shift through every scan chain
and a capture cycle through all of them, the equivalence of the final
netlist with the RTL, the abstract load check and
sign-off's lock, design and bench groups. For `smr` it also runs sign-off's
coverage and mutant groups, the four-state reset run, the SRAM wrapper test
and every check against its own bad inputs, which the grades share.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | one stage each, under `build/GRADE/` |
| `make views`, `copy-views`, `abstract-check` | hand-off views, their committed copies, their load check |
| `make unit-timing`, `loop-report`, `vt-share`, `clock-report`, `hold-report` | reports of the final layout |
| `make scan-shift`, `scan-capture` | shift, and load, capture and unload, through every chain of the final netlist |
| `make power-budget` | power by group and cell class from the last whole sign-off run |
| `make layout-image` | `doc/smr_layout.png`, or `doc/smr_1500_layout.png` |
| `make signoff` | the whole sign-off run with the project's own checks, the drop share and the power budget |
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
