# ----------------------------------------------------------------------------
# tortona_csi.limits.toml  Tortona-CSI specification limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop takes these macro powers on top of the workload's own
[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_64x28 = 0.5 }

# Longest bound on the report crossing and the asynchronous resets
[timing]
max_delay_ns = 0.667

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_rpt"
modes          = ["func"]
period_ns      = 2.034
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "chn_*"
modes     = ["func"]
input_ns  = [0.0, 0.433]
output_ns = [0.0, 0.433]

[[timing.port]]
name      = "sb_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.814]
output_ns = [0.0, 0.814]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Core cycles from the last input beat to the last report beat, full four-point report
[[goal]]
figure = "bench_report_cycles"
max    = 65000

# Die of the outline fixed at the second RTL freeze for 57% utilization,
# about 289.0 x 180.6 um at 1.6 to 1, for a netlist, taps and macros that
# fill 59.56% of the 280.152 x 174.960 um core of the first outline. The
# bound leaves the grid's rounding no lower than about 56.8%.
[[goal]]
figure = "die_area_um2"
max    = 52450
