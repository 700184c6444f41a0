# ==========================================================================
# tools.mk  Tool commands for synthesis, layout, equivalence and simulation
# ==========================================================================

NUM_THREADS  := 8
STAGE_LIMIT  := 3h

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# SYNTHESIZE OUT_DIR BEAMS SDC SOURCES...
SYNTHESIZE = timeout $(STAGE_LIMIT) gatesyn tools/synth.tcl

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# RUN_STAGE SCRIPT LOG: one flow stage, OpenROAD commands only
define RUN_STAGE
timeout $(STAGE_LIMIT) laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# --------------------------------------------------------------------------
# Equivalence of the synthesized netlist against the RTL
# --------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
EQ_DIR  := $(SYNTH_DIR)/eqcheck
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS := $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_64x28.lib

$(EQ_DIR)/pass: $(SYNTH_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top tortona_csi -G BEAMS=$(BEAMS) $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	libs="$$(printf "'%s', " $(EQ_LIBS))"; \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && timeout $(STAGE_LIMIT) eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@

# --------------------------------------------------------------------------
# Equivalence of the final netlist against the RTL
# --------------------------------------------------------------------------

# The chains drive scan_out only in shift mode, so the scan outputs are
# taken off both sides and the job holds scan_en and test_mode at 0.
EQ_FINAL_DIR := $(RUN_DIR)/final/eqcheck

$(EQ_FINAL_DIR)/pass: $(RUN_DIR)/final/tortona_csi.v tools/eqcheck.yaml scripts/drop_port.py
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	gatesyn ref --top tortona_csi -G BEAMS=$(BEAMS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_FINAL_DIR)/in/findings.txt -o $(EQ_FINAL_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_FINAL_DIR)/ref.log 2>&1
	python3 scripts/drop_port.py --port scan_out $< $(EQ_FINAL_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_FINAL_DIR)/in/stages
	libs="$$(printf "'%s', " $(EQ_LIBS))"; \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_FINAL_DIR)/in/findings.txt && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(EQ_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQ_FINAL_DIR)) && timeout $(STAGE_LIMIT) eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@

# --------------------------------------------------------------------------
# Gate-level simulation
# --------------------------------------------------------------------------

# The checks fill in {files} and {top} and append their plusargs. The
# netlist runs from X on the kit's cell models, with timing off.
SIMULATE := poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 -f {files} --top {top}

# --------------------------------------------------------------------------
# Equivalence of revision B's final netlist
# --------------------------------------------------------------------------

# Revision B is revision A's netlist with buffers added, removed and
# resized, so the two final netlists are compared register by register
# with scan free, which covers the chains too. Against the RTL it runs as
# revision A's final check does.
EQ_REVB_DIR     := build/b/final/eqcheck_a
EQ_REVB_RTL_DIR := build/b/final/eqcheck_rtl

.PHONY: revb-equivalence revb-equivalence-rtl

revb-equivalence: $(EQ_REVB_DIR)/pass revb-equivalence-rtl

revb-equivalence-rtl: $(EQ_REVB_RTL_DIR)/pass

$(EQ_REVB_DIR)/pass: build/b/final/tortona_csi.v $(CURDIR)/build/a/final/tortona_csi.v tools/eqcheck_netlists.yaml
	rm -rf $(EQ_REVB_DIR) && mkdir -p $(EQ_REVB_DIR)/in
	cp $(CURDIR)/build/a/final/tortona_csi.v $(EQ_REVB_DIR)/in/rev_a.v
	cp build/b/final/tortona_csi.v $(EQ_REVB_DIR)/in/rev_b.v
	libs="$$(printf "'%s', " $(EQ_LIBS))"; \
	sed -e "s|@LIBS@|$${libs%, }|" tools/eqcheck_netlists.yaml > $(EQ_REVB_DIR)/job.yaml
	cd $$(realpath $(EQ_REVB_DIR)) && timeout $(STAGE_LIMIT) eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@

$(EQ_REVB_RTL_DIR)/pass: build/b/final/tortona_csi.v tools/eqcheck.yaml scripts/drop_port.py
	rm -rf $(EQ_REVB_RTL_DIR) && mkdir -p $(EQ_REVB_RTL_DIR)/in
	gatesyn ref --top tortona_csi -G BEAMS=$(BEAMS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_REVB_RTL_DIR)/in/findings.txt -o $(EQ_REVB_RTL_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_REVB_RTL_DIR)/ref.log 2>&1
	python3 scripts/drop_port.py --port scan_out $< $(EQ_REVB_RTL_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_REVB_RTL_DIR)/in/stages
	libs="$$(printf "'%s', " $(EQ_LIBS))"; \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_REVB_RTL_DIR)/in/findings.txt && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(EQ_REVB_RTL_DIR)/job.yaml
	cd $$(realpath $(EQ_REVB_RTL_DIR)) && timeout $(STAGE_LIMIT) eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@
