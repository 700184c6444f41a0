# ==========================================================================
# common.tcl  Libraries and settings that every stage reads
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_THREADS)
source [file join [file dirname [info script]] repair_targets.tcl]

# --------------------------------------------------------------------------
# Slow corner, LVT and SLVT, macros last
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

# --------------------------------------------------------------------------
# Floorplan figures
# --------------------------------------------------------------------------

set row_height     0.27
set site_width     0.054
set core_margin    1.08
set pair_channel   9.0
set macro_halo     1.08
set target_util    0.57
set util_window    0.001
set rev_b_util     0.64
set aspect_ratio   1.6
set tap_cell       TAPCELL_ASAP7_75t_L
set tap_distance   25
set scan_end_reach 10.0

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
