# TOOLS
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL    ?= laypnr

define run_synthesis
	SYNTH_DIR=$(RESULTS_DIR) SYNTH_REPORTS=$(REPORTS_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
endef

# layout script $(1), log $(2)
define run_layout
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef
