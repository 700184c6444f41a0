# ==========================================================================
# tortona_csi_func.sdc  Function-mode constraints
# ==========================================================================

set core_period   667
set report_period 2034

source [file join [file dirname [info script]] tortona_csi_common.sdc]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan is off in function mode and the scan inputs are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan_in is 0 in function mode, which keeps the scan inputs of the chain
# heads from being timed as core data.
set_case_analysis 0 [get_ports {scan_in[*]}]

# --------------------------------------------------------------------------
# Ports, against the mean clock arrival
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set report_clock [at_mean_arrival clk_rpt]

set chn_inputs  [get_ports {chn_valid chn_data[*] chn_last}]
set chn_outputs [get_ports chn_ready]
set sb_inputs   [get_ports {sb_slot sb_report_req}]
set sb_outputs  [get_ports {sb_status[*]}]
set rpt_inputs  [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]

set_input_delay  {*}$core_clock   -max 433 $chn_inputs
set_input_delay  {*}$core_clock   -min 0   $chn_inputs
set_output_delay {*}$core_clock   -max 433 $chn_outputs
set_output_delay {*}$core_clock   -min 0   $chn_outputs

set_input_delay  {*}$core_clock   -max 300 $sb_inputs
set_input_delay  {*}$core_clock   -min 0   $sb_inputs
set_output_delay {*}$core_clock   -max 300 $sb_outputs
set_output_delay {*}$core_clock   -min 0   $sb_outputs

set_input_delay  {*}$report_clock -max 814 $rpt_inputs
set_input_delay  {*}$report_clock -min 0   $rpt_inputs
set_output_delay {*}$report_clock -max 814 $rpt_outputs
set_output_delay {*}$report_clock -min 0   $rpt_outputs
