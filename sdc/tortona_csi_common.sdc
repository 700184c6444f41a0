# ==========================================================================
# tortona_csi_common.sdc  Clocks, margins and port electrics, every mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name clk_rpt -period $report_period [get_ports clk_rpt]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram macros have a typical view only, so they carry twice the
# cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_*]

# --------------------------------------------------------------------------
# Port electrics
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# --------------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------------

# clk and clk_rpt are asynchronous. Paths between them are the report FIFO's
# Gray pointers and entries and the reset-state and acknowledge
# synchronizers, so they are bounded to one core period instead of being
# timed.
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_rpt]
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk_rpt] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, and the bound above
# stays in force for setup.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_rpt]
set_false_path -hold -from [get_clocks clk_rpt] -to [get_clocks clk]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# rst_n and rst_rpt_n are asynchronous in every mode. In function mode they
# enter two-flop synchronizers, and in test mode they bypass them into both
# domains, so every path from them gets a one-period bound instead of a
# port budget.
set_max_delay 667 -ignore_clock_latency -from [get_ports {rst_n rst_rpt_n}]

# The synchronizers settle either way, so the reset inputs need no hold.
set_false_path -hold -from [get_ports {rst_n rst_rpt_n}]
