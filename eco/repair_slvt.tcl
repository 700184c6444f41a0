# ==========================================================================
# repair_slvt.tcl  Setup repair of revision B with SLVT cells open
# ==========================================================================

# Sourced after keep_logic.tcl. Each setup repair opens the SLVT cells
# that the flow's corners bar, with the rest of their list kept.
if {[info commands repair_timing_lvt] eq ""} {
  rename repair_timing repair_timing_lvt
  proc repair_timing {args} {
    if {"-setup" in $args} {
      unset_dont_use *_ASAP7_75t_SL
      set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
    }
    repair_timing_lvt {*}$args
  }
}
