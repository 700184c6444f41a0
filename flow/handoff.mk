# ==========================================================================
# handoff.mk  Hand-off sets of revisions A and B
# ==========================================================================

# Each set is collected from the final layout as it stands, by paths that
# no flow rule names, so that a hand-off never starts placement, routing or
# the ECO again. Only the views and the mode constraints are written here.
# `make final` and `make revb` rebuild the layouts.
HANDOFF_MODES  := func shift
HANDOFF_LAYOUT := tortona_csi.gds tortona_csi.def tortona_csi.odb tortona_csi.v
HANDOFF_VIEWS  := tortona_csi.lef $(foreach corner,$(VIEW_CORNERS),tortona_csi_$(corner).lib tortona_csi_$(corner).spef)
HANDOFF_SDC    := $(foreach mode,$(HANDOFF_MODES),tortona_csi_$(mode).sdc)
HANDOFF_FILES  := $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_SDC)

HANDOFF_A := build/a/handoff
HANDOFF_B := build/b/handoff
LAYOUT_A  := $(CURDIR)/build/a/final
LAYOUT_B  := $(CURDIR)/$(REVB_FINAL)

# A whole sign-off run leaves its report here. Another run's report can be
# named on the command line.
SIGNOFF_REPORT_A ?= build/signoff/tortona_csi/report.json
SIGNOFF_REPORT_B ?= build/signoff/tortona_csi_revb/report.json

.PHONY: handoff revb-handoff port-arcs

handoff: $(HANDOFF_A)/MANIFEST

revb-handoff: $(HANDOFF_B)/MANIFEST

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The GDS is streamed from the final DEF, so one older than the DEF is left
# over from an earlier layout.
$(addprefix $(HANDOFF_A)/,$(HANDOFF_LAYOUT)): $(HANDOFF_A)/%: $(LAYOUT_A)/%
	@mkdir -p $(@D)
	@test $(LAYOUT_A)/tortona_csi.gds -nt $(LAYOUT_A)/tortona_csi.def \
	  || { echo "handoff: revision A's GDS is older than its final DEF, stream it again (make final)"; exit 1; }
	cp $< $@

$(addprefix $(HANDOFF_B)/,$(HANDOFF_LAYOUT)): $(HANDOFF_B)/%: $(LAYOUT_B)/%
	@mkdir -p $(@D)
	@test $(LAYOUT_B)/tortona_csi.gds -nt $(LAYOUT_B)/tortona_csi.def \
	  || { echo "handoff: revision B's GDS is older than its final DEF, stream it again (make revb)"; exit 1; }
	cp $< $@

# --------------------------------------------------------------------------
# Views and mode constraints
# --------------------------------------------------------------------------

$(addprefix $(HANDOFF_A)/,$(HANDOFF_VIEWS)): $(HANDOFF_A)/%: build/a/views/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_B)/,$(HANDOFF_VIEWS)): $(HANDOFF_B)/%: $(REVB_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_A)/,$(HANDOFF_SDC)): $(HANDOFF_A)/tortona_csi_%.sdc: $(LAYOUT_A)/tortona_csi.odb $(SDC_FILES) flow/mode_sdc.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D) build/a/logs
	MODE_DB=$< MODE_SDC=sdc/tortona_csi_$*.sdc MODE_OUT=$@ \
	  $(call RUN_STAGE,flow/mode_sdc.tcl,build/a/logs/handoff_$*_sdc.log)

$(addprefix $(HANDOFF_B)/,$(HANDOFF_SDC)): $(HANDOFF_B)/tortona_csi_%.sdc: $(LAYOUT_B)/tortona_csi.odb $(SDC_FILES) flow/mode_sdc.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D) $(REVB_LOGS)
	$(REVB_ENV) MODE_DB=$< MODE_SDC=sdc/tortona_csi_$*.sdc MODE_OUT=$@ \
	  $(call RUN_STAGE,flow/mode_sdc.tcl,$(REVB_LOGS)/handoff_$*_sdc.log)

# --------------------------------------------------------------------------
# Sign-off report and pins
# --------------------------------------------------------------------------

# A missing report stops the hand-off. A set without one is not complete.
$(HANDOFF_A)/report.json: $(wildcard $(SIGNOFF_REPORT_A))
	@test -s "$(SIGNOFF_REPORT_A)" \
	  || { echo "handoff: no sign-off report at $(SIGNOFF_REPORT_A); run make signoff-a or set SIGNOFF_REPORT_A"; exit 1; }
	@mkdir -p $(@D)
	cp $(SIGNOFF_REPORT_A) $@

$(HANDOFF_B)/report.json: $(wildcard $(SIGNOFF_REPORT_B))
	@test -s "$(SIGNOFF_REPORT_B)" \
	  || { echo "handoff: no sign-off report at $(SIGNOFF_REPORT_B); run make signoff-b or set SIGNOFF_REPORT_B"; exit 1; }
	@mkdir -p $(@D)
	cp $(SIGNOFF_REPORT_B) $@

$(HANDOFF_A)/pin_table.rst: $(LAYOUT_A)/tortona_csi.def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@ \
	  --title "Tortona-CSI Pins, Revision A" --source "the final DEF of revision A"

# The comparison is run only after it has been seen to fail on a moved pin.
$(HANDOFF_B)/pin_compare.txt: $(LAYOUT_A)/tortona_csi.def $(LAYOUT_B)/tortona_csi.def scripts/compare_pins.py tests/pins/move_pin.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory revb-check-pins REVB_LAYOUT=$(LAYOUT_B)/tortona_csi.def
	python3 scripts/compare_pins.py --a $(LAYOUT_A)/tortona_csi.def --b $(LAYOUT_B)/tortona_csi.def > $@.new
	mv $@.new $@

$(HANDOFF_B)/pin_table.rst: $(LAYOUT_B)/tortona_csi.def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@ \
	  --title "Tortona-CSI Pins, Revision B" --source "the final DEF of revision B"

# --------------------------------------------------------------------------
# Port arcs of both revisions' views (the table of the integration notes)
# --------------------------------------------------------------------------

# Each fast view must give a shorter clock-to-output than the slow one: a
# view written with both corners loaded would not.

PORT_ARC_VIEWS := $(foreach rev,A B,$(foreach corner,slow fast,\
  --view "$(rev), $(corner)=$(if $(filter A,$(rev)),build/a/views,$(REVB_VIEWS))/tortona_csi_$(corner).lib"))

port-arcs: $(foreach corner,slow fast,build/a/views/tortona_csi_$(corner).lib $(REVB_VIEWS)/tortona_csi_$(corner).lib)
	python3 scripts/port_arcs.py $(PORT_ARC_VIEWS) --faster "A, fast<A, slow" --faster "B, fast<B, slow"

# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------

# One sha256sum line a file, so that `sha256sum -c MANIFEST` checks the set
# from inside its folder. A dirty tree is named, because the set then
# rests on changes that no commit holds.
define manifest
	@{ echo "# tortona_csi hand-off, revision $(1)"; \
	   echo "# commit $$(git rev-parse HEAD)$$(git status --porcelain | grep -q . && echo ', tree dirty' || echo ', tree clean')"; \
	   cd $(@D) && sha256sum $(notdir $(filter-out FORCE,$^)); } > $@.new
	@mv $@.new $@
	@echo "$@: $(words $(filter-out FORCE,$^)) files"
endef

# The report comes last, so that a set without one is complete but for it.
$(HANDOFF_A)/MANIFEST: $(addprefix $(HANDOFF_A)/,$(HANDOFF_FILES) pin_table.rst report.json) FORCE
	$(call manifest,A)

$(HANDOFF_B)/MANIFEST: $(addprefix $(HANDOFF_B)/,$(HANDOFF_FILES) pin_compare.txt pin_table.rst report.json) FORCE
	$(call manifest,B)
