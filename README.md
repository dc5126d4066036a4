# Noakhali-SMR

`smr` is the selection-map regularizer of the camera ISP's focus-stack path.
For every pixel it takes the focus costs of up to 16 frames and returns the
frame label of least belief with an 8-bit margin, using semi-global min-sum
message passing over tiles of 128 columns: a forward and a backward sweep
along each tile row and a downward sweep from row to row. It is one flat
ASAP7 hard macro at 1.35 GHz with two lanes, 16 two-port SRAM macros and an
L-shaped outline that leaves the north-east quarter to the ISP statistics
block.

<img src="doc/smr_layout.png" width="320" alt="routed smr layout">

## Targets and results

The figures below come from the whole sign-off run of the routed layout at
commit 784381d (RTL) with the flow at 93964b7 (record `runs/006_signoff_freeze.rst`), unless the row names
another run.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 740.7 ps, 22 ps uncertainty, 5% OCV | +37.5 ps worst setup slack at SS |
| Hold at SS and FF | 8 ps uncertainty | +6.7 ps worst hold slack (FF), +22.8 ps at SS |
| Scan shift | 200 MHz | +2,606 ps setup, +6.7 ps hold |
| Row-sweep loops at SS | met, SLVT share reported | 38.1 to 43.7 ps of slack, 12.3 to 13.2% SLVT (`make loop-report`) |
| SLVT share | at most 25% of cells | 10.8% (`make vt-share`) |
| Throughput | two 128-pixel rows every 136 cycles | 136 cycles (bench run workload) |
| Placed cells | about 78,000 (ceiling 156,000) | 69,294 placed (57,257 synthesized) |
| Outline | L, 63% starting utilization | 175.50 um square less the 87.75 um north-east quarter, 63.1% at the floorplan |
| Static IR drop | 3% per rail | 1.57% (11.0 mV) (SRAM power estimated) |
| Power | | 196 mW, 131 mW of it in the SRAM macros, at TT (SRAM power estimated) |
| Scan | 16 chains within one flip-flop | 16 chains of 841 or 842 (`make scan-shift`) |
| Router and DRC | no violation | 0 router violations, 0 DRC violations |
| Equivalence, final netlist to RTL | proved | proved (`make eqcheck`) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines and branches; 100% and 85% of mutants caught |

Sign-off verdict: SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable, record written by this run). Open items stand in `signoff/pending`.

## Status

Closed: the whole design at full size, its testbench and reference model, the flow from RTL to GDS, and one whole sign-off run that passed in both modes at SS, TT and FF. Open: no ECO has been needed, so the ECO stage is not written; the block's own Liberty and LEF views for the chip team are not built yet; scan capture is not simulated.

The RTL is frozen at commit 784381d, and with it the outline: the die is
the 175.50 um square less its north-east quarter of 87.75 um, 23,100.2 um2.
A later RTL change needs a reason from a report, a review or a failing test.
Figures that involve the SRAM macros rest on their typical-only timing view
and on the specification's power estimate, so they are estimates.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It builds the layout
from the RTL through detailed routing and GDS (about 6 minutes on 8 threads),
checks its slack and router violations, the floorplan and scan targets, the
constraints before routing, the clock tree, the four loops, the SLVT share,
a shift through every scan chain, a four-state reset run, the SRAM wrapper,
the equivalence of the final netlist with the RTL, every check against its
own bad inputs, and sign-off's RTL, testbench, coverage and mutant groups.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | one stage each, under `build/smr/` |
| `make layout-image` | `doc/smr_layout.png` |
| `make signoff` | the whole sign-off run with the project's own checks |
| `make ci` | the CI checks above |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder. The tools that each step needs, with their
versions, are listed in `tools/README.rst`. The sign-off command `signoff`
is needed for `make early`, `make signoff` and `make ci`. Only its
SIGNOFF PASS verdict counts as signed off.

## Documents

- `doc/specification.rst`: the design, formats, timing, floorplan and test plan.
- `doc/interface.rst`: ports, stream rules and port timing.
- `doc/integration.rst`: the views and what the chip team must do.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/runs.rst`: the table of runs and their records.
