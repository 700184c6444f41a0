# ==========================================================================
# views.tcl  Abstract, timing model and parasitics of one corner
# ==========================================================================

# Each corner is written in a session of its own: with several loaded, the
# fast model takes the slow clock-to-output and hides hold at the top.
set corner_names [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
set final  $::env(FINAL_DIR)
set views  $::env(VIEWS_DIR)
file mkdir $views

read_db $final/tortona_csi.odb

# This SDC has no set_driving_cell: the model would otherwise count the
# clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $views/tortona_csi_views.sdc
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tortona_csi_$corner.spef
read_spef -corner $corner $views/tortona_csi_$corner.spef

write_timing_model -scene $corner -library_name tortona_csi_$corner $views/tortona_csi_$corner.lib

# --------------------------------------------------------------------------
# Views that do not depend on the corner
# --------------------------------------------------------------------------

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/tortona_csi.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/tortona_csi.v
  write_sdc -no_timestamp $views/tortona_csi.sdc
}
