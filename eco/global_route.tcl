# ==========================================================================
# global_route.tcl  Global routes and repair of revision B
# ==========================================================================

source [file join [file dirname [info script]] keep_logic.tcl]

# At revision A's price of area the repair here stopped 3 to 11 ps short
# of the route stage's bound on revision B, with free room of half the
# cells' area left (RSZ-9933 in B11d and B12c). Revision B keeps only
# buffering and sizing, so each step gains less, and its repair may spend
# twice as much area for each share of the period. From the same tree
# stages, that took trial B12d from -25.8 ps to -16.0 ps, and left B12c at
# -24.0 ps (from -23.5 ps).
set grt_area_per_period 40

# Over the macro bands M6 is the one horizontal signal layer above the
# banks' obstructions. On the third freeze's netlist both global routes
# left one edge over at the west face of a north bank, where two nets
# crossing the bank pair met a capacity of one track (B14a). The reserve
# is kept for pin access, which the layers below carry, so M6 keeps none
# here. From the same tree stage that gave no overflow.
set grt_layer_reserves {M2-M3 0.20 M4-M5 0.10 M6 0.0 M7 0.10}
source [file join [file dirname [info script]] repair_slvt.tcl]

source [file join [file dirname [info script]] .. flow global_route.tcl]

# The early sign-off run and the pictures read DEF.
write_def $results/9_grt.def
