# ==========================================================================
# synth.tcl  gatesyn synthesis of tortona_csi, slow corner
# ==========================================================================
#
# Run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR BEAMS SDC SOURCE...

lassign $argv out_dir beams sdc_file
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

file mkdir $out_dir $out_dir/reports
set_thread_count 8

# --------------------------------------------------------------------------
# Libraries: LVT first for units, SLVT beside it, macros last
# --------------------------------------------------------------------------

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x28.lef
flow_source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------------

# Every flop must have a scan twin for the swap after the floorplan
# (DFFHQN to SDFH), so flops with a plain Q, asynchronous controls and
# latches are barred, and scan flops come only from the scan step. The
# fractional sizes are barred as in the platform, because they crowd the
# M1 and M2 pins.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Registers keep the RTL's names and polarity, so equivalence and the
# sign-off register checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# Logic is optimised across module borders and then grouped back into the
# modules, so the flat netlist names each cell after its unit.
set_keep_hierarchy -all -across

read_rtl -top tortona_csi -parameter BEAMS=$beams {*}$sources
link_design tortona_csi
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL instantiates stay, also those whose enable
# folds to a constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# The reset bypass cells stay as written, so that case analysis on
# test_mode cuts the reset pin from the logic.
set bypass_cells [get_cells -hierarchical -filter "ref_name =~ AO22*"]
set_dont_touch $bypass_cells
puts "reset bypass cells kept: [llength $bypass_cells]"

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# gatesyn has no cap on a threshold's share, so SLVT is steered by its
# leakage price. At 0.1 synthesis leaves some 15% SLVT, and placement's
# threshold swaps on the paths that still miss stay under 28%.
set_layout_estimate -figures {leak_price 0.1}

synthesize -stages $out_dir/stages

report_results                > $out_dir/reports/results.txt
report_estimate               > $out_dir/reports/estimate.txt
report_checks -path_count 20  > $out_dir/reports/checks.txt
report_cell_usage             > $out_dir/reports/cell_usage.txt
report_memories               > $out_dir/reports/memories.txt

write_netlist -flat -paths $out_dir/tortona_csi.v
