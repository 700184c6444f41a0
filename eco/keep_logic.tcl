# ==========================================================================
# keep_logic.tcl  Repairs limited to buffering and sizing
# ==========================================================================

# Revision B keeps revision A's netlist but for buffers and cell sizes, so
# every timing repair of the stages that revision A's scripts run is kept
# from cloning gates, swapping pins and rebuilding logic.
if {[info commands repair_timing_any] eq ""} {
  rename repair_timing repair_timing_any
  proc repair_timing {args} {
    set_opt_config -keep_logic 1 -copy_registers off
    repair_timing_any -skip_gate_cloning -skip_pin_swap -skip_remap {*}$args
  }
}
