# smr_eco3 sign-off configuration, the metal-only change on smr_eco2

include = "signoff/smr.limits.toml"
design  = "design_eco2.json"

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

# the change holds power at TT within 1 mW of release 1.3.3's 195.6 mW
[[goal]]
figure = "power_mw"
max    = 196.6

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

# the change keeps the synthesis of the patched RTL, and its layout is its own
[files]
synth = "build/smr_eco2/synth.v"
def   = "build/smr_eco3/final.def"
gds   = "build/smr_eco3/final.gds"

# Release 1.3.3's final layout is the start: only connections and the wires
# of the nets that the change touched may differ.
[frozen]
start  = "build/smr_eco2/final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on spare cells of release 1.3.3, whose base layers, supply mesh, logic and clock tree a chip may already hold"

# the four top bits of each lane's half of an output beat
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
          "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "the interface defines bits 16k+15 to 16k+12 of m_axis_tdata as zero"

# scan flip-flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow, after synthesis"

# hand-off text views: make GRADE=smr_eco3 views builds them, make GRADE=smr_eco3 copy-views
# refreshes the committed copies; the GDS, netlist and SPEF are held by their sums
[[rebuilt]]
committed = "views/smr_eco3/smr.lef"
built     = "build/smr_eco3/views/smr.lef"

[[rebuilt]]
committed = "views/smr_eco3/smr_*.lib"
built     = "build/smr_eco3/views/smr_*.lib"

[[rebuilt]]
committed = "views/smr_eco3/smr_*.sdc"
built     = "build/smr_eco3/views/smr_*.sdc"

[[rebuilt]]
committed = "views/smr_eco3/smr_loops_ss.txt"
built     = "build/smr_eco3/views/smr_loops_ss.txt"
