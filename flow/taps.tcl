# ==========================================================================
# taps.tcl  Taps and end caps of every row piece
# ==========================================================================

# The tap doubles as end cap, so every row piece in a pair channel starts
# and ends on a tap and keeps its rows.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo
