# ==========================================================================
# corners.tcl  Timing corners and cell choice after placement
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_THREADS)
source [file join [file dirname [info script]] repair_targets.tcl]

# --------------------------------------------------------------------------
# Liberty by corner, LVT and SLVT, macros last
# --------------------------------------------------------------------------

# A stage that times one corner alone sets corner_names before this file.
if {![info exists corner_names]} {
  set corner_names {slow typical fast}
}
set corner_tags {slow SS typical TT fast FF}

define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The fakeram macros have a typical view only, which every corner reads.
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# --------------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------------

# Repairs add LVT cells alone, as in placement, so that the SLVT share
# stays where synthesis left it. Scan flops come from the scan swap only.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R
}

# RVT masters for hold cells and the recovery stage
proc read_rvt_masters {} {
  global platform
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

# Hold repair takes RVT delay cells, which give about three times the
# delay of an LVT BUFx2 for the same area at a tenth of its leakage.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}
