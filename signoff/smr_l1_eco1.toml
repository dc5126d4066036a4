# smr_l1_eco1 sign-off configuration, the metal-only change on smr_l1

# the included limits hold the outline: a die of 120.744 by 97.200 um,
# fixed from the first synthesis at 63% utilization and an aspect of 1.25
include = "signoff/smr_l1.limits.toml"
design  = "design_l1.json"

# The chip keeps 0.75% of the 3% drop limit for its own grid, so the block's
# own drop stays within 2.25% on each rail. A second ir_drop_pct beside the
# included one is refused, so the bound stands as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max    = 2.25

# logic power, the whole less the SRAM group, recorded beside the groups
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"

# power at TT, the SRAM group half of smr's and the logic 52% of it, with 3% margin
[[goal]]
figure = "power_mw"
max    = 102

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the change keeps the synthesis of smr_l1, and its layout is its own
[files]
synth = "build/smr_l1/synth.v"
def   = "build/smr_l1_eco1/final.def"
gds   = "build/smr_l1_eco1/final.gds"

# Release 1.4's final layout is the start: only connections and the wires
# of the nets that the change touched may differ.
[frozen]
start  = "build/smr_l1/final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on spare cells of release 1.4, whose base layers, supply mesh, logic and clock tree a chip may already hold"

# the four top bits of lane 0's half of an output beat
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "the interface defines bits 15 to 12 of m_axis_tdata as zero"

# scan flip-flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow, after synthesis"

# hand-off text views: make GRADE=smr_l1_eco1 views builds them, make GRADE=smr_l1_eco1 copy-views
# refreshes the committed copies; the GDS, netlist and SPEF are held by their sums
[[rebuilt]]
committed = "views/smr_l1_eco1/smr_l1.lef"
built     = "build/smr_l1_eco1/views/smr_l1.lef"

[[rebuilt]]
committed = "views/smr_l1_eco1/smr_l1_*.lib"
built     = "build/smr_l1_eco1/views/smr_l1_*.lib"

[[rebuilt]]
committed = "views/smr_l1_eco1/smr_l1_*.sdc"
built     = "build/smr_l1_eco1/views/smr_l1_*.sdc"

[[rebuilt]]
committed = "views/smr_l1_eco1/smr_l1_loops_ss.txt"
built     = "build/smr_l1_eco1/views/smr_l1_loops_ss.txt"
