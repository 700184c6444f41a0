# ==========================================================================
# repair_targets.tcl  Slew, capacitance and fanout aims of every repair
# ==========================================================================

# Sign-off holds slew and capacitance to Liberty's limits (320 ps on the
# cells, 227 ps on the macro pins) on extracted parasitics, while the flow
# repairs on placement, global-route and its own extracted estimates. The
# flow's extraction reads slews up to 4% under sign-off's at the slow corner
# and 8% under at the fast one (B8's scan_en trunk: 315.7 ps in the flow,
# 328.6 and 340.3 ps at sign-off), so every repair aims 10% inside.
set slew_margin 10
set cap_margin  10
set slew_aim    [expr {320.0 * (100 - $slew_margin) / 100.0}]

# Neither Liberty nor the SDC limits fanout, so sign-off has no bound to
# keep inside. The flow holds every net to 64 loads, the most that A9 had.
set max_fanout  64
