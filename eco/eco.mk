# ==========================================================================
# eco.mk  Revision B as an ECO on revision A's routed database
# ==========================================================================

# Revision A's database is taken as it stands, by a path that none of its
# own rules name, so that a revision B run never rebuilds it. `make final`
# rebuilds it.
REVA_DIR     := $(CURDIR)/build/a
REVB_DIR     := build/b
REVB_PNR     := $(REVB_DIR)/pnr
REVB_REPORTS := $(REVB_DIR)/reports
REVB_FINAL   := $(REVB_DIR)/final
REVB_STAMPS  := $(REVB_DIR)/stamps
REVB_LOGS    := $(REVB_DIR)/logs
REVB_ENV     := REVA_DIR=$(REVA_DIR) RESULTS_DIR=$(REVB_PNR) REPORTS_DIR=$(REVB_REPORTS) FINAL_DIR=$(REVB_FINAL)

# Revision B recovers after its shift patch, and checks shift once more.
REVB_RECOVERY_ENV := RECOVERY_IN=11_shift SHIFT_SPEF=11_shift

ECO_COMMON := flow/common.tcl flow/repair_targets.tcl eco/keep_logic.tcl eco/repair_slvt.tcl eco/threads.tcl

.PHONY: revb-outline revb-place revb-cts revb-grt revb-route revb revb-compare-pins revb-check-pins revb-early revb-utilization \
        revb-check-floorplan revb-cell-breakdown revb-scan-shift revb-reset-x revb-views revb-clock-tree revb-clock-groups revb-port-paths revb-worst-paths

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

$(REVB_STAMPS)/base.sum: $(REVA_DIR)/pnr/4_pdn.odb FORCE
	$(call stamp,$< eco/base_def.tcl scripts/utilization.py scripts/layout_db.py)

$(REVB_STAMPS)/outline.sum: $(REVA_DIR)/final/tortona_csi.odb $(REVA_DIR)/pnr/12_shift_swaps.txt $(REVB_REPORTS)/base_utilization.txt FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/outline.tcl $(ECO_COMMON))

$(REVB_STAMPS)/macros.sum: $(REVB_PNR)/1_floorplan.odb FORCE
	$(call stamp,$< eco/macros.tcl $(ECO_COMMON))

$(REVB_STAMPS)/pins.sum: $(REVB_PNR)/2_macros.odb FORCE
	$(call stamp,$< eco/pins.tcl $(ECO_COMMON))

$(REVB_STAMPS)/pdn.sum: $(REVB_PNR)/3_pins.odb FORCE
	$(call stamp,$< eco/pdn.tcl flow/pdn.tcl flow/taps.tcl $(ECO_COMMON))

$(REVB_STAMPS)/global.sum: $(REVB_PNR)/4_pdn.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/global_place.tcl flow/regions.tcl flow/scan_ends.tcl flow/timing.tcl $(ECO_COMMON))

$(REVB_STAMPS)/detail.sum: $(REVB_PNR)/6_global.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/detail_place.tcl flow/detail_place.tcl flow/timing.tcl $(ECO_COMMON))

$(REVB_STAMPS)/cts.sum: $(REVB_PNR)/7_placed.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/cts.tcl flow/cts.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/shift.sum: $(REVB_PNR)/8_cts.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/shift_hold.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/grt.sum: $(REVB_PNR)/8_shift.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/global_route.tcl flow/global_route.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/route.sum: $(REVB_PNR)/9_grt.odb FORCE
	$(call stamp,$< $(SDC_FILES) eco/route.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/eco.sum: $(REVB_PNR)/10_route.odb $(REVB_PNR)/10_route.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) eco/eco.tcl flow/eco.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/shift_eco.sum: $(REVB_PNR)/11_eco.odb $(REVB_PNR)/11_eco.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) eco/shift_eco.tcl $(BACKEND_COMMON) $(ECO_COMMON))

$(REVB_STAMPS)/recovery.sum: $(REVB_PNR)/11_shift.odb $(REVB_PNR)/11_shift.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) $(RECOVERY_FILES) $(BACKEND_COMMON))

$(REVB_STAMPS)/shift_check.sum: $(REVB_PNR)/12_recovery.odb $(REVB_PNR)/12_recovery_swaps.txt FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) flow/threshold.tcl flow/shift_eco.tcl $(BACKEND_COMMON))

$(REVB_STAMPS)/finish.sum: $(REVB_PNR)/12_shift.odb FORCE
	$(call stamp,$< eco/finish.tcl $(BACKEND_COMMON))

# --------------------------------------------------------------------------
# Outline, macros, pins and grid
# --------------------------------------------------------------------------

revb-utilization: $(REVB_REPORTS)/base_utilization.txt

$(REVB_REPORTS)/base_utilization.txt: $(REVB_STAMPS)/base.sum
	@mkdir -p $(REVB_DIR)/base $(REVB_LOGS) $(@D)
	BASE_DB=$(REVA_DIR)/pnr/4_pdn.odb BASE_DEF=$(REVB_DIR)/base/4_pdn.def \
	  $(call RUN_STAGE,eco/base_def.tcl,$(REVB_LOGS)/0_base.log)
	python3 scripts/utilization.py --def $(REVB_DIR)/base/4_pdn.def --unplaced --max-util 100 > $@.new
	mv $@.new $@

.PHONY: revb-power-sources
revb-power-sources: $(REVB_PNR)/4_pdn.odb
	python3 scripts/power_sources.py --config signoff/tortona_csi_revb.toml --sources $(REVB_REPORTS)/power_sources.toml

revb-outline: $(REVB_PNR)/4_pdn.odb

$(REVB_PNR)/1_floorplan.odb: $(REVB_STAMPS)/outline.sum
	@mkdir -p $(REVB_LOGS)
	$(REVB_ENV) $(call RUN_STAGE,eco/outline.tcl,$(REVB_LOGS)/1_floorplan.log)

$(REVB_PNR)/2_macros.odb: $(REVB_STAMPS)/macros.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/macros.tcl,$(REVB_LOGS)/2_macros.log)

$(REVB_PNR)/3_pins.odb: $(REVB_STAMPS)/pins.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/pins.tcl,$(REVB_LOGS)/3_pins.log)

$(REVB_PNR)/4_pdn.odb: $(REVB_STAMPS)/pdn.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/pdn.tcl,$(REVB_LOGS)/4_pdn.log)

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

revb-place: $(REVB_PNR)/7_placed.def

$(REVB_PNR)/6_global.odb: $(REVB_STAMPS)/global.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/global_place.tcl,$(REVB_LOGS)/6_global.log)

$(REVB_PNR)/7_placed.odb $(REVB_PNR)/7_placed.def &: $(REVB_STAMPS)/detail.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/detail_place.tcl,$(REVB_LOGS)/7_placed.log)

# --------------------------------------------------------------------------
# Clock trees, shift hold, global and detailed route, ECO
# --------------------------------------------------------------------------

revb-cts: $(REVB_PNR)/8_shift.odb

revb-grt: $(REVB_PNR)/9_grt.def

revb-route: $(REVB_PNR)/12_shift.odb

$(REVB_PNR)/8_cts.odb: $(REVB_STAMPS)/cts.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/cts.tcl,$(REVB_LOGS)/8_cts.log)

$(REVB_PNR)/8_shift.odb: $(REVB_STAMPS)/shift.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/shift_hold.tcl,$(REVB_LOGS)/8_shift.log)

$(REVB_PNR)/9_grt.odb $(REVB_PNR)/9_grt.def &: $(REVB_STAMPS)/grt.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/global_route.tcl,$(REVB_LOGS)/9_grt.log)

$(REVB_PNR)/10_route.odb $(REVB_PNR)/10_route.spef &: $(REVB_STAMPS)/route.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/route.tcl,$(REVB_LOGS)/10_route.log)

$(REVB_PNR)/11_eco.odb $(REVB_PNR)/11_eco.spef &: $(REVB_STAMPS)/eco.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/eco.tcl,$(REVB_LOGS)/11_eco.log)

$(REVB_PNR)/11_shift.odb $(REVB_PNR)/11_shift.spef &: $(REVB_STAMPS)/shift_eco.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/shift_eco.tcl,$(REVB_LOGS)/11_shift.log)

$(REVB_PNR)/12_recovery.odb $(REVB_PNR)/12_recovery_swaps.txt &: $(REVB_STAMPS)/recovery.sum
	$(REVB_ENV) $(REVB_RECOVERY_ENV) $(call RUN_STAGE,flow/recovery_shift.tcl,$(REVB_LOGS)/12_recovery_shift.log)
	$(REVB_ENV) $(REVB_RECOVERY_ENV) $(call RUN_STAGE,flow/recovery.tcl,$(REVB_LOGS)/12_recovery.log)

$(REVB_PNR)/12_shift.odb $(REVB_PNR)/12_shift.spef &: $(REVB_STAMPS)/shift_check.sum
	$(REVB_ENV) $(REVB_RECOVERY_ENV) $(call RUN_STAGE,flow/shift_eco.tcl,$(REVB_LOGS)/12_shift.log)

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------

revb: $(REVB_FINAL)/tortona_csi.gds

$(REVB_FINAL)/tortona_csi.odb $(REVB_FINAL)/tortona_csi.def $(REVB_FINAL)/tortona_csi.v &: $(REVB_STAMPS)/finish.sum
	$(REVB_ENV) $(call RUN_STAGE,eco/finish.tcl,$(REVB_LOGS)/12_finish.log)

$(REVB_FINAL)/tortona_csi.gds: $(REVB_FINAL)/tortona_csi.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@ \
	  > $(REVB_LOGS)/13_gds.log 2>&1 || { tail -30 $(REVB_LOGS)/13_gds.log; exit 1; }

# --------------------------------------------------------------------------
# Views, one session a corner
# --------------------------------------------------------------------------

# As for revision A, the final database is taken as it stands. `make revb`
# rebuilds it.
REVB_VIEWS := $(REVB_DIR)/views

revb-views: $(foreach corner,$(VIEW_CORNERS),$(REVB_VIEWS)/tortona_csi_$(corner).lib)

$(REVB_STAMPS)/views.sum: $(CURDIR)/$(REVB_FINAL)/tortona_csi.odb $(REVB_VIEWS)/tortona_csi_views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views.tcl $(BACKEND_COMMON))

$(REVB_VIEWS)/tortona_csi_%.lib: $(REVB_STAMPS)/views.sum
	@mkdir -p $(REVB_LOGS)
	$(REVB_ENV) VIEWS_DIR=$(REVB_VIEWS) VIEW_CORNER=$* $(call RUN_STAGE,flow/views.tcl,$(REVB_LOGS)/views_$*.log)

$(foreach corner,$(VIEW_CORNERS),$(REVB_VIEWS)/tortona_csi_$(corner).spef): $(REVB_VIEWS)/tortona_csi_%.spef: $(REVB_VIEWS)/tortona_csi_%.lib

$(REVB_VIEWS)/tortona_csi.lef $(REVB_VIEWS)/tortona_csi.v $(REVB_VIEWS)/tortona_csi.sdc: $(REVB_VIEWS)/tortona_csi_typical.lib

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

REVB_LAYOUT ?= $(REVB_FINAL)/tortona_csi.def

revb-early: $(REVB_PNR)/7_placed.def
	signoff run signoff/tortona_csi_revb.toml --early $< --out build/signoff/tortona_csi_revb.early

# REVB_LAYOUT=build/b/pnr/7_placed.def compares the placed layout.
revb-compare-pins: $(REVB_LAYOUT) revb-check-pins
	python3 scripts/compare_pins.py --a $(REVA_DIR)/final/tortona_csi.def --b $(REVB_LAYOUT)

# The comparison must fail on a copy of the layout with one west pin moved
# by one M4 track.
revb-check-pins: $(REVB_LAYOUT) tests/pins/move_pin.py
	@mkdir -p $(REVB_DIR)/checks
	python3 tests/pins/move_pin.py --def $< --pin 'chn_data[0]' --dy 48 --out $(REVB_DIR)/checks/moved_pin.def
	! python3 scripts/compare_pins.py --a $(REVA_DIR)/final/tortona_csi.def --b $(REVB_DIR)/checks/moved_pin.def \
	  > $(REVB_DIR)/checks/moved_pin.txt 2>&1
	grep -q 'chn_data\[0\]: west pin moves' $(REVB_DIR)/checks/moved_pin.txt
	@echo "compare_pins fails on the moved pin, as it must"

# Revision B keeps revision A's chains as stitched, so revision A's chain
# report names the flops of each chain in shift order.
REVB_CHECKS := $(REVB_DIR)/checks
REVB_NETLIST := $(REVB_FINAL)/tortona_csi.v

revb-check-floorplan: $(REVB_PNR)/7_placed.def $(REVB_FINAL)/tortona_csi.def $(REVB_REPORTS)/base_utilization.txt
	python3 scripts/check_floorplan.py --def $< --rev b --flow flow --config signoff/tortona_csi_revb.toml \
	  --planned $(REVB_REPORTS)/base_utilization.txt
	python3 scripts/utilization.py --def $(REVB_FINAL)/tortona_csi.def --max-slvt 28

revb-scan-shift: $(REVB_NETLIST) $(SCAN_CHECK) $(GATE_MODELS)
	rm -rf $(REVB_CHECKS)/scan_shift && mkdir -p $(REVB_CHECKS)/scan_shift
	SIMULATOR='$(SIMULATE)' python3 tests/scan/scan_shift.py --netlist $(REVB_NETLIST) \
	  --chains $(REVA_DIR)/reports/scan_chains.txt --models $(GATE_MODELS) \
	  --work $(REVB_CHECKS)/scan_shift | tee $(REVB_CHECKS)/scan_shift/result.txt

revb-reset-x: $(REVB_NETLIST) $(RESET_CHECK) $(GATE_MODELS)
	rm -rf $(REVB_CHECKS)/reset_x && mkdir -p $(REVB_CHECKS)/reset_x
	SIMULATOR='$(SIMULATE)' python3 tests/reset/reset_x.py --netlist $(REVB_NETLIST) \
	  --models $(GATE_MODELS) --work $(REVB_CHECKS)/reset_x | tee $(REVB_CHECKS)/reset_x/result.txt

# --------------------------------------------------------------------------
# Clock tree figures, one session a corner
# --------------------------------------------------------------------------

revb-clock-tree: $(REVB_REPORTS)/clock_tree.txt

$(REVB_REPORTS)/clock_tree_%.txt: $(REVB_FINAL)/tortona_csi.odb $(REVB_PNR)/12_shift.spef $(SDC_FILES) scripts/clock_tree.tcl
	CLOCK_DB=$< CLOCK_SPEF=$(REVB_PNR)/12_shift.spef CLOCK_CORNER=$* CLOCK_FILE=$@ \
	  $(REVB_ENV) $(call RUN_STAGE,scripts/clock_tree.tcl,$(REVB_LOGS)/clock_tree_$*.log)

$(REVB_REPORTS)/clock_tree.txt: $(foreach corner,$(VIEW_CORNERS),$(REVB_REPORTS)/clock_tree_$(corner).txt)
	{ echo "Clock trees of $(REVB_FINAL)/tortona_csi.odb, function mode, derates off"; \
	  head -1 $<; for file in $^; do sed -n '2,3p' $$file; done; tail -1 $<; } > $@

revb-clock-groups: $(foreach corner,$(VIEW_CORNERS),$(REVB_REPORTS)/clock_groups_$(corner).txt)

$(REVB_REPORTS)/clock_groups_%.txt: $(REVB_FINAL)/tortona_csi.odb $(REVB_PNR)/12_shift.spef $(SDC_FILES) scripts/clock_groups.tcl
	CLOCK_DB=$< CLOCK_SPEF=$(REVB_PNR)/12_shift.spef CLOCK_CORNER=$* CLOCK_FILE=$@ \
	  $(REVB_ENV) $(call RUN_STAGE,scripts/clock_groups.tcl,$(REVB_LOGS)/clock_groups_$*.log)

revb-port-paths: $(REVB_REPORTS)/port_paths.txt

$(REVB_REPORTS)/port_paths.txt: $(REVB_FINAL)/tortona_csi.odb $(REVB_PNR)/12_shift.spef $(SDC_FILES) scripts/port_paths.tcl
	PATHS_DB=$< PATHS_SPEF=$(REVB_PNR)/12_shift.spef PATHS_PORTS='chn_data[*]' PATHS_FILE=$@ \
	  $(REVB_ENV) $(call RUN_STAGE,scripts/port_paths.tcl,$(REVB_LOGS)/port_paths.log)

# --------------------------------------------------------------------------
# Worst endpoints
# --------------------------------------------------------------------------

revb-worst-paths: $(REVB_REPORTS)/worst_setup.txt $(REVB_REPORTS)/worst_hold.txt

$(REVB_REPORTS)/worst_%.txt: $(REVB_FINAL)/tortona_csi.odb $(REVB_PNR)/12_shift.spef $(SYNTH_NETLIST) $(SDC_FILES) scripts/worst_paths.tcl
	PATHS_DB=$< PATHS_SPEF=$(REVB_PNR)/12_shift.spef PATHS_SYNTH=$(SYNTH_NETLIST) PATHS_FILE=$@ PATHS_CHECK=$* \
	  PATHS_COUNT=$(if $(filter setup,$*),20,10) $(REVB_ENV) $(call RUN_STAGE,scripts/worst_paths.tcl,$(REVB_LOGS)/worst_$*.log)

# --------------------------------------------------------------------------
# Added cells by kind and stage, against revision A's synthesized netlist
# --------------------------------------------------------------------------

REVB_CELL_STAGES := 1_floorplan 2_macros 3_pins 4_pdn 6_global 7_placed 8_cts 8_shift 9_grt 10_route 11_eco 11_shift 12_shift
REVB_CELLS_DIR   := $(REVB_DIR)/cells
comma := ,

revb-cell-breakdown: $(REVB_REPORTS)/cell_breakdown.txt

$(REVB_CELLS_DIR)/%.txt: $(REVB_PNR)/%.odb scripts/list_cells.tcl
	@mkdir -p $(@D)
	CELLS_DB=$< CELLS_FILE=$@ $(call RUN_STAGE,scripts/list_cells.tcl,$(REVB_CELLS_DIR)/$*.log)

$(REVB_REPORTS)/cell_breakdown.txt: $(foreach stage,$(REVB_CELL_STAGES),$(REVB_CELLS_DIR)/$(stage).txt) \
                                    $(foreach stage,$(CELL_STAGES),$(CELLS_DIR)/$(stage).txt) scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py --cells $(REVB_CELLS_DIR) --stages $(subst $(eval) ,$(comma),$(REVB_CELL_STAGES)) \
	  --reference $(CELLS_DIR)/1_floorplan.txt --origin $(CELLS_DIR) > $@
