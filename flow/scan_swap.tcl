# ==========================================================================
# scan_swap.tcl  Every flop swapped for its scan twin
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/4_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN and SDFHxN (DFFLQNxN and SDFLxN) store the same inverted
# value on QN, so the swap keeps the function while scan_en is low. The
# scan flop takes the old flop's name, which keeps the registers paired.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "swapped $swapped flops for scan flops"

write_db $results/5_scan.odb
