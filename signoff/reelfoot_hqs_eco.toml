# ----------------------------------------------------------------------------
# reelfoot_hqs_eco.toml : sign-off configuration of the register-port ECO
# ----------------------------------------------------------------------------

include = ["signoff/reelfoot_hqs_eco.limits.toml", "signoff/reelfoot_hqs_eco_except.toml"]
name    = "reelfoot_hqs_eco"
design  = "eco/design.json"

# The patched RTL resynthesized, and the ECO's layout on release 1.1's
[files]
synth = "build/eco/synth/reelfoot_hqs.v"
def   = "build/eco/final/reelfoot_hqs.def"
gds   = "build/eco/final/reelfoot_hqs.gds"

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Release 1.1's final layout, rebuilt by make from its own RTL and flow
[frozen]
start  = "build/flow/final/reelfoot_hqs.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# except: signoff/reelfoot_hqs_eco_except.toml, generated from the netlist
# patch by scripts/eco_except.py (make eco-except), lists by name each start
# cell that the patch removes and each flip-flop that it adds or removes.
reason = "the ECO removes dead logic cells and places fill again, and its new registers join leaves of the clock tree"

# ECO goals, from the estimate written before the final patch's layout run
# (cells) and restated in the sign-off command's terms of nets_rerouted,
# which counts removed nets too (runs/e02_eco_estimate.rst, sections 5, 7)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 22380

[[goal]]
figure = "nets_rerouted"
max    = 75996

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Register port handshake, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.clk_ready_status", "u_csr.cross_ack"]
reason = "walk status and acknowledge, each a register in clk, into two-stage synchronizers in reg_clk"

# Register port handshake, reg_clk to clk. The clk side's synchronizers are
# cleared by the internal reset, which the rst_n synchronizer and the ready
# flag's synchronizer form.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_csr.cross_req", "u_csr.ready"]
gated_by = ["u_csr.u_run_sync.stage1", "u_csr.u_ready_sync.stage1"]
reason   = "request and ready flag, each a register in reg_clk, into two-stage synchronizers in clk"

# Held request and response words
[[crossing]]
scheme = "qualified"
from   = ["u_csr.addr_q", "u_csr.wdata_q", "u_csr.write_q"]
reason = "held in reg_clk while the request is up, and loaded in clk only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.cross_rdata"]
reason = "held in clk until the request falls, and loaded in reg_clk only after the acknowledge's synchronizer"

# Resets. In mode shift test_mode bypasses the synchronizers and both resets
# are held released, so these entries are for mode func alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_clk.u_stage0", "u_reset_sync_clk.u_stage1"]
modes  = ["func"]
reason = "asynchronous rst_n into the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_sync_reg.u_stage0", "u_reset_sync_reg.u_stage1"]
modes  = ["func"]
reason = "asynchronous reg_rst_n into the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_csr.u_rst_sync_reg.stage0", "u_csr.u_run_sync.stage0"]
modes  = ["func"]
reason = "rst_n as data into the synchronizers that stop the register port and start the clk domain's internal reset"
