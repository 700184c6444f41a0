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
  foreach vt {LVT SLVT} {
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
  *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL
}
