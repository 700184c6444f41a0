# ==========================================================================
# backend.mk  Clock trees, routing, ECO, final layout and views
# ==========================================================================

FINAL_DIR      := $(RUN_DIR)/final
VIEWS_DIR      := $(RUN_DIR)/views
SHIFT_SDC_FILE := sdc/tortona_csi_shift.sdc
export FINAL_DIR VIEWS_DIR SHIFT_SDC_FILE

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Parasitics of the last routed stage, for the clock and path reports
CLOCK_SPEF ?= $(PNR_DIR)/12_shift.spef

BACKEND_COMMON := flow/corners.tcl flow/clock_figures.tcl flow/late_clocks.tcl flow/repair_targets.tcl
RECOVERY_FILES := flow/threshold.tcl flow/recovery_shift.tcl flow/recovery.tcl
VIEW_CORNERS   := slow typical fast

.PHONY: cts shift grt route eco recovery shift-check final routed-picture views compare-pins worst-paths cell-breakdown clock-tree clock-groups port-paths

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

$(STAMPS)/cts.sum: $(PNR_DIR)/7_placed.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/cts.tcl $(BACKEND_COMMON))

$(STAMPS)/shift.sum: $(PNR_DIR)/8_cts.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/shift_hold.tcl $(BACKEND_COMMON))

$(STAMPS)/grt.sum: $(PNR_DIR)/8_shift.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/global_route.tcl $(BACKEND_COMMON))

$(STAMPS)/route.sum: $(PNR_DIR)/9_grt.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/route.tcl $(BACKEND_COMMON))

$(STAMPS)/eco.sum: $(PNR_DIR)/10_route.odb $(PNR_DIR)/10_route.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) flow/eco.tcl $(BACKEND_COMMON))

$(STAMPS)/recovery.sum: $(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) $(RECOVERY_FILES) $(BACKEND_COMMON))

$(STAMPS)/shift_check.sum: $(PNR_DIR)/12_recovery.odb $(PNR_DIR)/12_recovery_swaps.txt FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_FILES) flow/threshold.tcl flow/shift_eco.tcl $(BACKEND_COMMON))

$(STAMPS)/finish.sum: $(PNR_DIR)/12_shift.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND_COMMON))

# The views take the final database as it stands, by a path that no rule
# names: the flow's stamps hold the thread count, so a views run at another
# count would otherwise start the flow again. `make final` rebuilds it.
$(STAMPS)/views.sum: $(CURDIR)/$(FINAL_DIR)/tortona_csi.odb $(VIEWS_DIR)/tortona_csi_views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views.tcl $(BACKEND_COMMON))

# --------------------------------------------------------------------------
# Clock trees, shift hold, global and detailed route, ECO
# --------------------------------------------------------------------------

cts: $(PNR_DIR)/8_cts.odb

$(PNR_DIR)/8_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(LOGS)
	$(call RUN_STAGE,flow/cts.tcl,$(LOGS)/8_cts.log)

shift: $(PNR_DIR)/8_shift.odb

$(PNR_DIR)/8_shift.odb: $(STAMPS)/shift.sum
	$(call RUN_STAGE,flow/shift_hold.tcl,$(LOGS)/8_shift.log)

grt: $(PNR_DIR)/9_grt.odb

$(PNR_DIR)/9_grt.odb: $(STAMPS)/grt.sum
	$(call RUN_STAGE,flow/global_route.tcl,$(LOGS)/9_grt.log)

route: $(PNR_DIR)/10_route.odb

$(PNR_DIR)/10_route.odb $(PNR_DIR)/10_route.spef &: $(STAMPS)/route.sum
	$(call RUN_STAGE,flow/route.tcl,$(LOGS)/10_route.log)

eco: $(PNR_DIR)/11_eco.odb

$(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.spef &: $(STAMPS)/eco.sum
	$(call RUN_STAGE,flow/eco.tcl,$(LOGS)/11_eco.log)

# --------------------------------------------------------------------------
# Threshold recovery and the shift check after it
# --------------------------------------------------------------------------

# The first session leaves each cell's shift slack for the second, which
# times function mode. Swaps keep every wire, so the recovery writes no
# parasitics, and the shift check reads those of the ECO.
recovery: $(PNR_DIR)/12_recovery.odb

$(PNR_DIR)/12_recovery.odb $(PNR_DIR)/12_recovery_swaps.txt &: $(STAMPS)/recovery.sum
	$(call RUN_STAGE,flow/recovery_shift.tcl,$(LOGS)/12_recovery_shift.log)
	$(call RUN_STAGE,flow/recovery.tcl,$(LOGS)/12_recovery.log)

shift-check: $(PNR_DIR)/12_shift.odb

$(PNR_DIR)/12_shift.odb $(PNR_DIR)/12_shift.spef &: $(STAMPS)/shift_check.sum
	$(call RUN_STAGE,flow/shift_eco.tcl,$(LOGS)/12_shift.log)

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------

final: $(FINAL_DIR)/tortona_csi.def $(FINAL_DIR)/tortona_csi.gds routed-picture

$(FINAL_DIR)/tortona_csi.odb $(FINAL_DIR)/tortona_csi.def $(FINAL_DIR)/tortona_csi.v &: $(STAMPS)/finish.sum
	$(call RUN_STAGE,flow/finish.tcl,$(LOGS)/12_finish.log)

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
            $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
KIT_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(FINAL_DIR)/tortona_csi.gds: $(FINAL_DIR)/tortona_csi.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@ \
	  > $(LOGS)/13_gds.log 2>&1 || { tail -30 $(LOGS)/13_gds.log; exit 1; }

routed-picture: runs/tortona_csi_$(REV)_routed.png

runs/tortona_csi_$(REV)_routed.png: $(FINAL_DIR)/tortona_csi.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -exit flow/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1

# --------------------------------------------------------------------------
# Hand-off views, one session a corner
# --------------------------------------------------------------------------

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tortona_csi_$(corner).lib)

# The views' SDC leaves out set_driving_cell, whose cell the timing model
# would count into every arc. Revision B's views take the same rule.
build/%/views/tortona_csi_views.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' sdc/tortona_csi_common.sdc > $(@D)/tortona_csi_common.sdc
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/tortona_csi_%.lib: $(STAMPS)/views.sum
	VIEW_CORNER=$* $(call RUN_STAGE,flow/views.tcl,$(LOGS)/views_$*.log)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tortona_csi_$(corner).spef): $(VIEWS_DIR)/tortona_csi_%.spef: $(VIEWS_DIR)/tortona_csi_%.lib

$(VIEWS_DIR)/tortona_csi.lef $(VIEWS_DIR)/tortona_csi.v $(VIEWS_DIR)/tortona_csi.sdc: $(VIEWS_DIR)/tortona_csi_typical.lib

# --------------------------------------------------------------------------
# Revision pins
# --------------------------------------------------------------------------

compare-pins:
	python3 scripts/compare_pins.py --a build/a/final/tortona_csi.def --b build/b/final/tortona_csi.def

# --------------------------------------------------------------------------
# Path and cell reports
# --------------------------------------------------------------------------

# Twenty setup endpoints at the slow corner and ten hold endpoints at the
# fast one, each with what closed it
worst-paths: $(REPORTS_DIR)/worst_setup.txt $(REPORTS_DIR)/worst_hold.txt

$(REPORTS_DIR)/worst_%.txt: $(FINAL_DIR)/tortona_csi.odb $(CLOCK_SPEF) $(SYNTH_NETLIST) $(SDC_FILES) scripts/worst_paths.tcl
	PATHS_DB=$< PATHS_SPEF=$(CLOCK_SPEF) PATHS_SYNTH=$(SYNTH_NETLIST) PATHS_FILE=$@ PATHS_CHECK=$* \
	  PATHS_COUNT=$(if $(filter setup,$*),20,10) $(call RUN_STAGE,scripts/worst_paths.tcl,$(LOGS)/worst_$*.log)

# Every chn_data input path: setup at slow, hold at fast and the cells
# between pin and register, by the step that added them
port-paths: $(REPORTS_DIR)/port_paths.txt

$(REPORTS_DIR)/port_paths.txt: $(FINAL_DIR)/tortona_csi.odb $(CLOCK_SPEF) $(SDC_FILES) scripts/port_paths.tcl
	PATHS_DB=$< PATHS_SPEF=$(CLOCK_SPEF) PATHS_PORTS='chn_data[*]' PATHS_FILE=$@ \
	  $(call RUN_STAGE,scripts/port_paths.tcl,$(LOGS)/port_paths.log)

CELL_STAGES := 1_floorplan 4_pdn 5_scan 6_global 7_placed 8_cts 8_shift 9_grt 10_route 11_eco 12_shift
CELLS_DIR   := $(RUN_DIR)/cells

cell-breakdown: $(REPORTS_DIR)/cell_breakdown.txt

$(CELLS_DIR)/%.txt: $(PNR_DIR)/%.odb scripts/list_cells.tcl
	@mkdir -p $(@D)
	CELLS_DB=$< CELLS_FILE=$@ $(call RUN_STAGE,scripts/list_cells.tcl,$(CELLS_DIR)/$*.log)

$(REPORTS_DIR)/cell_breakdown.txt: $(foreach stage,$(CELL_STAGES),$(CELLS_DIR)/$(stage).txt) scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py --cells $(CELLS_DIR) > $@

# --------------------------------------------------------------------------
# Clock tree figures, one session a corner
# --------------------------------------------------------------------------

clock-tree: $(REPORTS_DIR)/clock_tree.txt

$(REPORTS_DIR)/clock_tree_%.txt: $(FINAL_DIR)/tortona_csi.odb $(CLOCK_SPEF) $(SDC_FILES) scripts/clock_tree.tcl
	CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$* CLOCK_FILE=$@ \
	  $(call RUN_STAGE,scripts/clock_tree.tcl,$(LOGS)/clock_tree_$*.log)

# Insertion and skew of each sink group of the clock plan, one corner a
# session
clock-groups: $(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/clock_groups_$(corner).txt)

$(REPORTS_DIR)/clock_groups_%.txt: $(FINAL_DIR)/tortona_csi.odb $(CLOCK_SPEF) $(SDC_FILES) scripts/clock_groups.tcl
	CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$* CLOCK_FILE=$@ \
	  $(call RUN_STAGE,scripts/clock_groups.tcl,$(LOGS)/clock_groups_$*.log)

$(REPORTS_DIR)/clock_tree.txt: $(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/clock_tree_$(corner).txt)
	{ echo "Clock trees of $(FINAL_DIR)/tortona_csi.odb, function mode, derates off"; \
	  head -1 $<; for file in $^; do sed -n '2,3p' $$file; done; tail -1 $<; } > $@
