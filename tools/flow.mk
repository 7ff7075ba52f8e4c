# TOOLS
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL    ?= laypnr
SIMULATOR      ?= poppy
export SIMULATOR

define run_synthesis
	SYNTH_DIR=$(RESULTS_DIR) SYNTH_REPORTS=$(REPORTS_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIKE="$(SYNTH_LIKE)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
endef

# layout script $(1), log $(2). With LIBRARY_GAP_CHECK = 1 a run also fails
# where the timer passes by an arc that one corner's library lacks
# (STA-1122), since that corner then times fewer paths than sign-off.
define run_layout
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
	$(if $(filter 1,$(LIBRARY_GAP_CHECK)),@! grep -m 5 'STA-1122' $(2) || { echo "$(2): arcs passed by at one corner"; exit 1; })
endef

# ECO COMPARISON
# The new synthesized netlist $(1) against the start's routed netlist $(2),
# in folder $(3); the points that differ go to $(4).
define run_eco_compare
	@mkdir -p $(3)
	bash tools/eco_compare.sh $(1) $(2) $(3) $(4) > $(3)/compare.log 2>&1 \
	  || { tail -20 $(3)/compare.log; exit 1; }
	@tail -1 $(3)/compare.log
endef

# EQUIVALENCE
# The placed netlist, with scan flops and chains, against the RTL. PLACE_DB
# is set after this file is read, hence the second expansion.
EQUIVALENCE_TOOL    ?= tools/equivalence.sh
EQUIVALENCE_NETLIST ?= $(RESULTS_DIR)/3_place.v
EQUIVALENCE_DIR     ?= $(BUILD_DIR)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL    ?= 600
export EQUIVALENCE_THREADS EQUIVALENCE_WALL

.PHONY: equivalence
.SECONDEXPANSION:
equivalence: $$(PLACE_DB)
	@mkdir -p $(LOG_DIR)
	$(EQUIVALENCE_TOOL) $(EQUIVALENCE_NETLIST) $(RESULTS_DIR)/1_synth_stages $(EQUIVALENCE_DIR) \
	  > $(LOG_DIR)/equivalence.log 2>&1 || { tail -20 $(LOG_DIR)/equivalence.log; exit 1; }
	@grep -h 'Verdict:' $(LOG_DIR)/equivalence.log | tail -1

# EQUIVALENCE OF THE ROUTED NETLIST
# The hand-off netlist twice: against the synthesized netlist with registers
# paired, which fails fast on a wrong gate, then against the RTL with
# registers free.
EQUIVALENCE_ROUTE_NETLIST ?= $(ROUTE_DIR)/$(DESIGN).v
EQUIVALENCE_ROUTE_DIR     ?= $(BUILD_DIR)/equivalence_route
EQUIVALENCE_ROUTE_WALL    ?= 300

.PHONY: equivalence-route
equivalence-route: $$(ROUTE_DB)
	@mkdir -p $(LOG_DIR)
	EQUIVALENCE_WALL=$(EQUIVALENCE_ROUTE_WALL) tools/equivalence_paired.sh $(if $(ECO_START_DB),$(PAIRED_NETLIST),$(NETLIST)) \
	  $(EQUIVALENCE_ROUTE_NETLIST) \
	  $(EQUIVALENCE_ROUTE_DIR)/paired > $(LOG_DIR)/equivalence_route_paired.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equivalence_route_paired.log; exit 1; }
	@grep -q 'Verdict: EQUIVALENT (exit 0):.* register by register' $(LOG_DIR)/equivalence_route_paired.log \
	  || { echo "equivalence-route: no register-by-register verdict in $(LOG_DIR)/equivalence_route_paired.log"; exit 1; }
	@grep -h -e 'Verdict:' -e '^equivalence:' -e '"paired"' $(LOG_DIR)/equivalence_route_paired.log
	$(if $(ECO_START_DB),$(PYTHON) scripts/eco_pair_names.py --apply $(PAIRED_MAP) $(EQUIVALENCE_ROUTE_NETLIST) \
	  $(EQUIVALENCE_ROUTE_DIR)/synth_names.v)
	EQUIVALENCE_WALL=$(EQUIVALENCE_ROUTE_WALL) $(EQUIVALENCE_TOOL) \
	  $(if $(ECO_START_DB),$(EQUIVALENCE_ROUTE_DIR)/synth_names.v,$(EQUIVALENCE_ROUTE_NETLIST)) $(RESULTS_DIR)/1_synth_stages \
	  $(EQUIVALENCE_ROUTE_DIR)/rtl > $(LOG_DIR)/equivalence_route_rtl.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equivalence_route_rtl.log; exit 1; }
	@grep -h -e 'Verdict:' -e '^equivalence:' $(LOG_DIR)/equivalence_route_rtl.log

# TIMER SETTINGS
# Settings of the layout tool's timer that its timing sessions share, and
# the steps whose commands are its own, as procedures for the flow.
export TIMER_SETTINGS := tools/timer_settings.tcl
export LAYOUT_STEPS := tools/layout_steps.tcl
