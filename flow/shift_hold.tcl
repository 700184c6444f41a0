# ==========================================================================
# shift_hold.tcl  Test port buffers and repair in scan shift
# ==========================================================================

# The other stages time function mode only, where scan_in, scan_en and
# test_mode are held by case analysis. This session times shift alone.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/8_cts.odb
read_rvt_masters
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Test port buffers
# --------------------------------------------------------------------------

# Placement buffers every port but those under case analysis in function
# mode, so the test ports still meet logic straight from their pins.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_in|scan_out|scan_en|test_mode)} $name]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  set label port_[regsub -all {[][]} $name _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports [list $name]]] \
    -buffer_name $label -net_name ${label}_net
  incr buffered
}
puts "test ports buffered: $buffered"

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair in shift
# --------------------------------------------------------------------------

# With test_mode high, rst_n reaches the logic behind the reset bypass
# under its 667 ps bound, which function mode never times.
#
# Every function path has nanoseconds to spare in shift, so an open repair
# here strips hold buffers, shrinks cells and rebuilds logic that function
# mode needs, which cost 100 ps of setup at the next stage. The repairs may
# only add buffers and grow cells.
write_slack_report $reports/shift_slack_before.txt
repair_timing -setup -setup_margin 5 \
  -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# The scan hops are short QN to SI wires, the same checks that function
# mode repairs at the tree and again at global route, so they take the
# same margin. A margin of 25 ps on every hop put 20,300 buffers into A7,
# one on nearly every hop. The chain heads take scan_in straight from the
# pins, and routing took 16 ps off one head at the fast corner before the
# shift check after the recovery timed shift on routed parasitics. Their
# capture clocks keep the former 33 ps of hold uncertainty and margin (a
# pin's value replaces the clock's 8 ps).
set hold_margin           5
set head_hold_uncertainty 28

set chain_heads [get_cells -of_objects [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]
set head_clocks [get_pins -of_objects $chain_heads -filter "is_clock"]
set_clock_uncertainty -hold $head_hold_uncertainty $head_clocks
puts "chain heads: [llength $head_clocks]"

repair_hold -hold_margin $hold_margin -skip_size_down
detailed_placement
check_placement
estimate_parasitics -placement
write_slack_report $reports/shift_slack.txt

write_db $results/8_shift.odb
