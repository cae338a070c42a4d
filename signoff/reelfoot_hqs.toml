# ----------------------------------------------------------------------------
# reelfoot_hqs.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/reelfoot_hqs.limits.toml"
design  = "design.json"

# The constraint audit of mode func at SS had not finished after the
# 60 minutes of the default patience at 125,000 placed cells beside other
# runs (r35), so every time-out is five times the tool's own.
patience = 5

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
