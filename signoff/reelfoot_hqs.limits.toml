# Reelfoot-HQS sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                   # per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25                 # crossings and asynchronous resets: one clk period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports, north edge: the budgets hold in both modes
[[timing.port]]
name = "qm_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "gnt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports, east edge
[[timing.port]]
name = "port_ready*"
modes = ["func", "shift"]
input_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports, south edge
[[timing.port]]
name = "csr_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and static inputs
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM power for IR, estimates
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_64x64 = 0.9

# Sustained grant rate from the bench's workload run
[[goal]]
figure = "bench_grant_rate_mps"
min = 400.0

# Fourteen macros as planned
[[goal]]
figure = "macro_area_um2"
min = 7490.0

# Outline fixed at RTL freeze: 52% starting utilization, near 3:2
[[goal]]
figure = "die_area_um2"
max = 32663.0
