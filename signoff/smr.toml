# smr sign-off configuration, following the implementation

include = "signoff/smr.limits.toml"
design  = "design.json"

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

[files]
synth = "build/smr/synth.v"
def   = "build/smr/final.def"
gds   = "build/smr/final.gds"

# scan flip-flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow, after synthesis"
