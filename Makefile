# ==========================================================================
# Makefile  Synthesis, floorplan and placement of tortona_csi
# ==========================================================================

REV   ?= a
BEAMS ?= 1

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export REV

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC    := sdc/tortona_csi_func.sdc
SDC_FILES   := $(wildcard sdc/*.sdc)

# Revision B reuses the frozen revision A netlist.
SYNTH_DIR := build/a/synth
RUN_DIR   := build/$(REV)
PNR_DIR   := $(RUN_DIR)/pnr
STAMPS    := $(RUN_DIR)/stamps
LOGS      := $(RUN_DIR)/logs

export RESULTS_DIR   := $(PNR_DIR)
export REPORTS_DIR   := $(RUN_DIR)/reports
export SYNTH_NETLIST := $(SYNTH_DIR)/tortona_csi.v
export SDC_FILE      := $(FUNC_SDC)

include tools/tools.mk
export NUM_THREADS

.PHONY: all synth floorplan place early signoff equivalence equivalence-final check-floorplan picture unit-picture pin-table ci clean FORCE
.DELETE_ON_ERROR:

all: place

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage reruns when the checksum of its inputs changes, whatever the
# file dates say. Each stamp lists the inputs and the settings in force.
define stamp
	@mkdir -p $(@D)
	@{ echo "BEAMS=$(BEAMS) THREADS=$(NUM_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/repair_targets.tcl

$(SYNTH_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl)

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$< $(SDC_FILES) flow/floorplan.tcl flow/macro_field.tcl flow/taps.tcl $(FLOW_COMMON))

$(STAMPS)/macros.sum: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$< flow/macros.tcl flow/macro_field.tcl $(FLOW_COMMON))

$(STAMPS)/pins.sum: $(PNR_DIR)/2_macros.odb FORCE
	$(call stamp,$< flow/pins.tcl $(FLOW_COMMON))

$(STAMPS)/pdn.sum: $(PNR_DIR)/3_pins.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/taps.tcl $(FLOW_COMMON))

$(STAMPS)/scan.sum: $(PNR_DIR)/4_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_COMMON))

$(STAMPS)/global.sum: $(PNR_DIR)/5_scan.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl flow/scan_ends.tcl flow/timing.tcl $(FLOW_COMMON))

$(STAMPS)/detail.sum: $(PNR_DIR)/6_global.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/detail_place.tcl flow/timing.tcl $(FLOW_COMMON))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(BEAMS) $(FUNC_SDC) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/netlist_stats.py $@ > $(SYNTH_DIR)/reports/units.txt

equivalence: $(EQ_DIR)/pass

equivalence-final: $(EQ_FINAL_DIR)/pass

# --------------------------------------------------------------------------
# Floorplan: die, macros, pins, taps and grid
# --------------------------------------------------------------------------

floorplan: $(PNR_DIR)/4_pdn.odb

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call RUN_STAGE,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(PNR_DIR)/2_macros.odb: $(STAMPS)/macros.sum
	$(call RUN_STAGE,flow/macros.tcl,$(LOGS)/2_macros.log)

$(PNR_DIR)/3_pins.odb: $(STAMPS)/pins.sum
	$(call RUN_STAGE,flow/pins.tcl,$(LOGS)/3_pins.log)

$(PNR_DIR)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call RUN_STAGE,flow/pdn.tcl,$(LOGS)/4_pdn.log)

# --------------------------------------------------------------------------
# Scan and placement
# --------------------------------------------------------------------------

place: $(PNR_DIR)/7_placed.def

$(PNR_DIR)/5_scan.odb: $(STAMPS)/scan.sum
	$(call RUN_STAGE,flow/scan_swap.tcl,$(LOGS)/5_scan.log)

$(PNR_DIR)/6_global.odb: $(STAMPS)/global.sum
	$(call RUN_STAGE,flow/global_place.tcl,$(LOGS)/6_global.log)

$(PNR_DIR)/7_placed.odb $(PNR_DIR)/7_placed.def &: $(STAMPS)/detail.sum
	$(call RUN_STAGE,flow/detail_place.tcl,$(LOGS)/7_placed.log)

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------

early: $(PNR_DIR)/7_placed.def
	signoff run signoff/tortona_csi.toml --early $<

# Both revisions to GDS, each with the project's own layout checks and its
# whole sign-off run, one run at a time. SIGNOFF_ARGS passes --record or
# --release through.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff-a signoff-b

signoff:
	$(MAKE) signoff-a
	$(MAKE) signoff-b

signoff-a:
	$(MAKE) REV=a final check-floorplan scan-shift reset-x
	python3 scripts/power_sources.py --check --config signoff/tortona_csi.toml --sources build/a/reports/power_sources.toml
	python3 scripts/utilization.py --def build/a/final/tortona_csi.def --max-slvt 28
	signoff run signoff/tortona_csi.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tortona_csi

signoff-b:
	$(MAKE) REV=a final
	$(MAKE) revb revb-compare-pins revb-check-floorplan revb-scan-shift revb-reset-x
	python3 scripts/power_sources.py --check --config signoff/tortona_csi_revb.toml --sources build/b/reports/power_sources.toml
	signoff run signoff/tortona_csi_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tortona_csi_revb

# The configurations' bump sources are generated from the grid stage.
.PHONY: power-sources
power-sources: $(PNR_DIR)/4_pdn.odb
	python3 scripts/power_sources.py --config signoff/tortona_csi.toml --sources $(REPORTS_DIR)/power_sources.toml

# Planned utilization: the synthesized cells, taps and macros of the grid
# stage over the core, the one count that sizes both revisions
PLANNED_UTIL := $(REPORTS_DIR)/planned_utilization.txt

$(PLANNED_UTIL): $(PNR_DIR)/4_pdn.odb scripts/utilization.py
	BASE_DB=$< BASE_DEF=$(RUN_DIR)/reports/4_pdn.def $(call RUN_STAGE,eco/base_def.tcl,$(LOGS)/planned_def.log)
	python3 scripts/utilization.py --def $(RUN_DIR)/reports/4_pdn.def --unplaced --max-util 100 > $@.new
	mv $@.new $@

# The check must fail on a copy of the layout with one scan pin moved to
# the north edge.
check-floorplan: $(PNR_DIR)/7_placed.def $(PLANNED_UTIL) tests/pins/move_pin.py
	python3 scripts/check_floorplan.py --def $< --rev $(REV) --flow flow --config signoff/tortona_csi.toml --planned $(PLANNED_UTIL)
	python3 scripts/utilization.py --def $< --max-slvt 28
	@mkdir -p $(CHECKS_DIR)
	python3 tests/pins/move_pin.py --def $< --pin 'scan_in[0]' --mirror --out $(CHECKS_DIR)/north_scan_pin.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/north_scan_pin.def --rev $(REV) --flow flow \
	  --config signoff/tortona_csi.toml --planned $(PLANNED_UTIL) \
	  > $(CHECKS_DIR)/north_scan_pin.txt 2>&1
	grep -q 'scan_in\[0\] at .* is not on the south edge' $(CHECKS_DIR)/north_scan_pin.txt
	@echo "check_floorplan fails on a scan pin moved to the north edge, as it must"

picture: $(REPORTS_DIR)/placed.png

$(REPORTS_DIR)/placed.png: $(PNR_DIR)/7_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The unit picture and the pin table read the final DEF where there is
# one, else the placed DEF. They draw the layout as it stands and never
# start a flow stage, so they run on every call.
LAYOUT_DEF     = $(firstword $(wildcard $(RUN_DIR)/final/tortona_csi.def) $(PNR_DIR)/7_placed.def)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

unit-picture:
	$(PICTURE_PYTHON) scripts/unit_picture.py --def $(LAYOUT_DEF) --out $(REPORTS_DIR)/units.png

pin-table:
	python3 scripts/pin_table.py --def $(LAYOUT_DEF) --out $(REPORTS_DIR)/pin_table.rst

# --------------------------------------------------------------------------
# Gate-level scan and reset checks
# --------------------------------------------------------------------------

# Both run on the final netlist. GATE_NETLIST=$(RUN_DIR)/checks/placed.v
# runs them on the placed layout instead, and the reset check also takes
# the synthesized netlist.
GATE_NETLIST ?= $(RUN_DIR)/final/tortona_csi.v
CHECKS_DIR   := $(RUN_DIR)/checks
CHAIN_REPORT := $(REPORTS_DIR)/scan_chains.txt
GATE_MODELS  := models/fakeram7_256x32.sv models/fakeram7_64x28.sv
SCAN_CHECK   := tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/cell_models.py
RESET_CHECK  := tests/reset/reset_x.py tests/reset/reset_x_tb.sv tests/scan/cell_models.py

.PHONY: scan-shift reset-x

scan-shift: $(CHECKS_DIR)/scan_shift/pass

reset-x: $(CHECKS_DIR)/reset_x/pass

$(CHECKS_DIR)/scan_shift.sum: $(GATE_NETLIST) FORCE
	$(call stamp,$< $(CHAIN_REPORT) $(SCAN_CHECK) $(GATE_MODELS))

$(CHECKS_DIR)/reset_x.sum: $(GATE_NETLIST) FORCE
	$(call stamp,$< $(RESET_CHECK) $(GATE_MODELS))

$(CHECKS_DIR)/scan_shift/pass: $(CHECKS_DIR)/scan_shift.sum
	rm -rf $(@D) && mkdir -p $(@D)
	SIMULATOR='$(SIMULATE)' python3 tests/scan/scan_shift.py --netlist $(GATE_NETLIST) \
	  --chains $(CHAIN_REPORT) --models $(GATE_MODELS) --work $(@D) | tee $(@D)/result.txt
	touch $@

$(CHECKS_DIR)/reset_x/pass: $(CHECKS_DIR)/reset_x.sum
	rm -rf $(@D) && mkdir -p $(@D)
	SIMULATOR='$(SIMULATE)' python3 tests/reset/reset_x.py --netlist $(GATE_NETLIST) \
	  --models $(GATE_MODELS) --work $(@D) | tee $(@D)/result.txt
	touch $@

$(CHECKS_DIR)/placed.v: $(PNR_DIR)/7_placed.def tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< NETLIST_FILE=$@ $(call RUN_STAGE,tests/scan/write_netlist.tcl,$(CHECKS_DIR)/placed.log)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# Each step that passes leaves a file in CI_PASSED, and a failure stops
# the run. The closing count is taken from those files, so a step named
# in CI_STEPS whose line is missing shows as not run and fails the run.
# The layout checks read the final DEF, and the sign-off command fails
# there on a check that signoff/pending does not list.
CI_DIR     := build/ci
CI_PASSED  := $(CI_DIR)/passed
CI_STEPS   := function bench-beams flow early equivalence floorplan gate layout revb-place revb-pins revb-early
CI_SIGNOFF := signoff run signoff/tortona_csi.toml -j 4
CI_REPORT  := python3 scripts/ci_report.py --passed $(CI_PASSED)

# $(call ci_passed,STEP) ends the line of a step
ci_passed = && touch $(CI_PASSED)/$(1) || { $(CI_REPORT) --failed $(1) $(CI_STEPS); exit 1; }

ci:
	@rm -rf $(CI_PASSED) && mkdir -p $(CI_PASSED)
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function $(call ci_passed,function)
	$(MAKE) bench-beams $(call ci_passed,bench-beams)
	$(MAKE) final $(call ci_passed,flow)
	$(CI_SIGNOFF) --early $(PNR_DIR)/7_placed.def --out $(CI_DIR)/early $(call ci_passed,early)
	$(MAKE) equivalence-final $(call ci_passed,equivalence)
	$(MAKE) check-floorplan $(call ci_passed,floorplan)
	$(MAKE) scan-shift reset-x $(call ci_passed,gate)
	$(CI_SIGNOFF) --only placement,macros,grid,routing,slack,sdc,constrained --out $(CI_DIR)/layout $(call ci_passed,layout)
	$(MAKE) revb-place $(call ci_passed,revb-place)
	$(MAKE) revb-compare-pins REVB_LAYOUT=build/b/pnr/7_placed.def $(call ci_passed,revb-pins)
	signoff run signoff/tortona_csi_revb.toml -j 4 --early build/b/pnr/7_placed.def --out $(CI_DIR)/early_b $(call ci_passed,revb-early)
	@$(CI_REPORT) $(CI_STEPS)

clean:
	rm -rf $(RUN_DIR)

# Clock trees, routing and the final layout follow placement.
-include flow/backend.mk
include eco/eco.mk
include flow/handoff.mk

# --------------------------------------------------------------------------
# Bench at other BEAMS settings
# --------------------------------------------------------------------------

# The block is built at BEAMS = 1. The bench also runs the small cases and
# the workload at 2 and 3, so that the results are shown not to depend on
# the slot count. The top is copied with another default, because the
# bench overrides no parameter, and +beams passes the same value to the
# bench, which binds the workload's first-chance latency from 2 up.
BENCH_DIR   := build/bench
BEAMS_TRIED := 2 3
VERILATOR   ?= verilator

.PHONY: bench-beams

bench-beams: $(foreach beams,$(BEAMS_TRIED),$(BENCH_DIR)/beams$(beams)/pass)

$(BENCH_DIR)/beams%/pass: $(RTL_SOURCES) tb/tortona_csi_tb.sv $(wildcard tb/models/*.sv) models/fakeram7_256x32.sv models/fakeram7_64x28.sv design.json
	@mkdir -p $(@D)
	sed 's/^  parameter int BEAMS = 1$$/  parameter int BEAMS = $*/' rtl/tortona_csi.sv > $(@D)/tortona_csi.sv
	grep -q 'parameter int BEAMS = $*$$' $(@D)/tortona_csi.sv
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  | sed 's|^rtl/tortona_csi.sv$$|$(@D)/tortona_csi.sv|' > $(@D)/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(@D)/obj -o bench $(wildcard tb/models/*.sv) models/fakeram7_256x32.sv \
	  models/fakeram7_64x28.sv -f $(@D)/files.f --top-module tortona_csi_tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	for run in stalls workload; do \
	  timeout 600 $(@D)/obj/bench +test=$$run +seed=1 +beams=$* +period_ns=0.667 > $(@D)/$$run.log 2>&1; \
	  ! grep -q 'BENCH FAIL' $(@D)/$$run.log && grep '^BENCH' $(@D)/$$run.log | tail -1 | grep -qx 'BENCH PASS' \
	    || { echo "BEAMS $* $$run failed"; grep -m5 -E 'ERROR|BENCH' $(@D)/$$run.log; exit 1; }; \
	  grep -h FIGURE $(@D)/$$run.log | sed 's/^/BEAMS $* /' || true; \
	done
	touch $@
