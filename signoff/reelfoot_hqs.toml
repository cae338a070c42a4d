# ----------------------------------------------------------------------------
# reelfoot_hqs.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/reelfoot_hqs.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/reelfoot_hqs.v"
def   = "build/flow/final/reelfoot_hqs.def"
gds   = "build/flow/final/reelfoot_hqs.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeram models OR a write into the old word and its register
# file model has the wrong ports, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and chains stitched after global placement"
