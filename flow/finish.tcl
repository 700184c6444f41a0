# ==========================================================================
# finish.tcl  Fill, supply pins, final database, DEF and netlist
# ==========================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final   $::env(FINAL_DIR)
file mkdir $final $reports

read_db $results/12_shift.odb

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers alone: decaps added after routing can break spacing to the
# wires, and every row must be filled for the kit's deck. Each gap takes
# the threshold flavour of its neighbours, so both are offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -report_file_name $reports/final_placement.txt

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

write_db  $final/tortona_csi.odb
write_def $final/tortona_csi.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/tortona_csi.v
report_design_area
