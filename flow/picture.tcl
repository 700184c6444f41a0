# ==========================================================================
# picture.tcl  Pictures of the placed design and its congestion
# ==========================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

# Without the GUI only one display control can be set for each picture,
# so the supply straps, which would cover the cells, are taken out of
# this session instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.25 $::env(PICTURE_FILE)

# Routing congestion from a trial global route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
  [file rootname $::env(PICTURE_FILE)]_congestion.png
