# ==========================================================================
# global_place.tcl  Global placement with the scan chains stitched
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/5_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Sizing and buffering keep each cell's threshold. Only the paths that
# still miss after them take SLVT, by threshold swaps alone, which keeps
# the SLVT share near what synthesis chose.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set_opt_config -keep_sizing_vt 1

# --------------------------------------------------------------------------
# Scan order from a first placement
# --------------------------------------------------------------------------

set place_density  0.65
set region_density $place_density
source [file join [file dirname [info script]] regions.tcl]

global_placement -density $place_density -overflow $region_overflow -skip_routability

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ends.tcl]

set scan_ends [fence_scan_ends]

# --------------------------------------------------------------------------
# Placement for timing and routes
# --------------------------------------------------------------------------

global_placement -skip_initial_place -density $place_density -overflow $region_overflow \
  -timing_driven -routability_driven

estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_vt_swap

set_opt_config -keep_sizing_vt 0
repair_timing -setup -sequence vt_swap

release_scan_ends $scan_ends

join_region_cells closed

set stage 6_global
source [file join [file dirname [info script]] timing.tcl]

write_db $results/6_global.odb
