# ==========================================================================
# tools.mk  Tool commands for synthesis, layout and equivalence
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
EQ_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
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
