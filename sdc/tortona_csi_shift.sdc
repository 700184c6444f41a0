# ==========================================================================
# tortona_csi_shift.sdc  Scan shift constraints
# ==========================================================================

set core_period   5000
set report_period 5000

source [file join [file dirname [info script]] tortona_csi_common.sdc]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Ports, against the mean clock arrival
# --------------------------------------------------------------------------

# The reset pins are asynchronous and bounded in the shared file.

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set report_clock [at_mean_arrival clk_rpt]

set core_inputs    [get_ports {chn_valid chn_data[*] chn_last sb_slot sb_report_req scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs   [get_ports {chn_ready sb_status[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set report_inputs  [get_ports {rpt_ready scan_in[7]}]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last scan_out[7]}]

set_input_delay  {*}$core_clock   -max 1000 $core_inputs
set_input_delay  {*}$core_clock   -min 0    $core_inputs
set_output_delay {*}$core_clock   -max 1000 $core_outputs
set_output_delay {*}$core_clock   -min 0    $core_outputs

set_input_delay  {*}$report_clock -max 1000 $report_inputs
set_input_delay  {*}$report_clock -min 0    $report_inputs
set_output_delay {*}$report_clock -max 1000 $report_outputs
set_output_delay {*}$report_clock -min 0    $report_outputs
