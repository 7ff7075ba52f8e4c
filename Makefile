# Doubs-PRP build: vectors, bench, layout flow and sign-off.

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
LAGS         ?= 32
PYTHON       ?= python3
CONFIG       := signoff/doubs_prp.toml

.PHONY: all vectors model-test bench mutants early ci signoff clean picture readme-picture eco-picture eco2-picture eco3-picture grade-picture \
        grade-eco-picture

all: place

include flow/Makefile.inc

# TEST VECTORS
vectors:
	$(PYTHON) model/gen_cases.py --lags $(LAGS)

model-test:
	$(PYTHON) model/test_model.py

# BENCH
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants,coverage --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# EARLY SIGN-OFF ON THE PLACED LAYOUT
early: $(PLACE_DB)
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS_DIR)/3_place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# LANDING CHECK
ci: model-test bench eco-bench eco2-bench eco3-bench grade-bench grade-bench-1000 grade-eco-bench eco4-bench grade-eco2-bench \
    eco5-bench grade-eco3-bench eco6-bench grade-eco4-bench eco7-bench grade-eco5-bench predictor-due-bench \
    mutants place check-floorplan \
    equivalence early \
    grade-place grade-floorplan grade-equivalence grade-early

clean: flow-clean
	rm -rf build/signoff

# OWN CHECKS
# Scan shift through every chain of the placed netlist; the four-state
# power-up run and the clock sequence (scan exit, divider, idle stop and
# restart), each on the RTL and on the placed netlist. Every simulation
# below runs clk_core at SIM_PERIOD_NS (0.909 for the 1.1 GHz grade).
SIM_DIR        ?= $(BUILD_DIR)/sim
PLACED_NETLIST := $(if $(ECO_START_DB),$(ROUTE_DIR)/$(DESIGN).v,$(RESULTS_DIR)/3_place.v)
# The chains are stitched at placement, whose report gives their lengths. The
# ECO stage reads the chains back from its database and writes the same
# report.
SCAN_REPORT    := $(REPORTS_DIR)/scan_chains.rpt
SIM_SEED       ?= 1
SIM_PERIOD_NS  ?= 1.0
export SIM_SEED SIM_PERIOD_NS
export SIM_THREADS = $(THREADS)

.PHONY: check-scan check-xprop check-xprop-rtl check-xprop-netlist check-clocks check-clocks-rtl check-clocks-netlist

check-scan: $(PLACE_DB)
	sh tools/check_scan.sh $(PLACED_NETLIST) $(SCAN_REPORT) $(SIM_DIR)/scan

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	sh tools/check_sim.sh xprop_tb rtl $(SIM_DIR)/xprop_rtl $(RTL_FILES)

check-xprop-netlist: $(PLACE_DB)
	sh tools/check_sim.sh xprop_tb netlist $(SIM_DIR)/xprop_place $(PLACED_NETLIST)

check-clocks: check-clocks-rtl check-clocks-netlist

check-clocks-rtl:
	sh tools/check_sim.sh clock_sequence_tb rtl $(SIM_DIR)/clocks_rtl $(RTL_FILES)

check-clocks-netlist: $(PLACE_DB)
	sh tools/check_sim.sh clock_sequence_tb netlist $(SIM_DIR)/clocks_place $(PLACED_NETLIST)

# Clock trees of the routed database, each corner in its own session, then
# the limits and the crossing report from both corners.
CROSSING_REPORT := $(REPORTS_DIR)/crossings.rpt
SDC_FILES       := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

.PHONY: check-clock-tree clock-tree-slow clock-tree-fast check-idle-power check-slvt

clock-tree-slow: export CLOCK_LIB_FILES = $(LIB_FILES) $(MACRO_LIB_FILES)
clock-tree-fast: export CLOCK_LIB_FILES = $(FAST_LIB_FILES) $(MACRO_LIB_FILES)
clock-tree-slow clock-tree-fast: export CLOCK_CORNER = $(subst clock-tree-,,$@)
clock-tree-slow clock-tree-fast: export CLOCK_TREE_REPORT = $(REPORTS_DIR)/$(subst -,_,$@).rpt
clock-tree-slow clock-tree-fast: export CHECK_DB = $(ROUTE_DB)
clock-tree-slow clock-tree-fast: export ECO_REGISTER_REPORT = $(REPORTS_DIR)/eco_registers.rpt
clock-tree-slow clock-tree-fast: export ECO_SINK_REPORT = $(REPORTS_DIR)/eco_sinks_$(subst clock-tree-,,$@).rpt
clock-tree-slow clock-tree-fast: $(ROUTE_DB)
	$(call run_layout,scripts/clock_tree_corner.tcl,$(LOG_DIR)/$(subst -,_,$@).log)

check-clock-tree: clock-tree-slow clock-tree-fast
	$(PYTHON) scripts/check_clock_tree.py --corner $(REPORTS_DIR)/clock_tree_slow.rpt \
	  --corner $(REPORTS_DIR)/clock_tree_fast.rpt $(addprefix --sdc ,$(SDC_FILES)) --output $(CROSSING_REPORT)

# Standard-cell power from a netlist simulation of the workload run over a
# busy and an idle window, each corner in a layout run of its own. The limit
# is judged at SS, the specification's corner, where the cells leak most; the
# typical figure is reported beside it. Each window runs between two counts
# of samples sent by the bench, which is the workload's own time base, so it
# covers the same stretch at any core period (POWER_PERIOD, in ns, which
# follows SIM_PERIOD_NS). The busy window is one symbol period in the first
# stretch of back-to-back symbols, 40,000 to 48,928 ns at 1.0 ns. The idle
# window lies between the stop after symbol 0 and the restart (sent at sample
# 8,151), while the activity enable is low, 65,496 to 66,596 ns at 1.0 ns.
POWER_DIR      ?= $(BUILD_DIR)/power
POWER_PERIOD   ?= $(SIM_PERIOD_NS)
POWER_BUSY     ?= 4880 5977
POWER_IDLE     ?= 8013 8148
ROUTE_NETLIST  := $(ROUTE_DIR)/$(DESIGN).v
ACTIVITY_BENCH := tb/power_activity_tb.sv tb/doubs_prp_tb.sv

$(POWER_DIR)/busy.vcd: $(ROUTE_DB) $(ACTIVITY_BENCH)
	sh tools/power_activity.sh busy $(ROUTE_NETLIST) $(POWER_BUSY) $@ $(POWER_PERIOD)

$(POWER_DIR)/idle.vcd: $(ROUTE_DB) $(ACTIVITY_BENCH)
	sh tools/power_activity.sh idle $(ROUTE_NETLIST) $(POWER_IDLE) $@ $(POWER_PERIOD)

.PHONY: idle-power-slow idle-power-typical

idle-power-slow: export POWER_CORNER = SS
idle-power-slow: export POWER_JUDGED = 1
idle-power-typical: export POWER_CORNER = TT
idle-power-typical: export POWER_JUDGED = 0
idle-power-slow idle-power-typical: export POWER_LIB_FILES = $(subst _SS_,_$(POWER_CORNER)_,$(LIB_FILES))
idle-power-slow idle-power-typical: export POWER_MACRO_LIB_FILES = $(MACRO_LIB_FILES)
idle-power-slow idle-power-typical: export POWER_BUSY_VCD = $(POWER_DIR)/busy.vcd
idle-power-slow idle-power-typical: export POWER_IDLE_VCD = $(POWER_DIR)/idle.vcd
idle-power-slow idle-power-typical: export POWER_SCOPE = power_activity_tb/bench/dut
idle-power-slow idle-power-typical: export POWER_REPORT = $(REPORTS_DIR)/idle_power_$(subst idle-power-,,$@).rpt
idle-power-slow idle-power-typical: export CHECK_DB = $(ROUTE_DB)
idle-power-slow idle-power-typical: $(POWER_DIR)/busy.vcd $(POWER_DIR)/idle.vcd
	$(call run_layout,scripts/check_idle_power.tcl,$(LOG_DIR)/check_$(subst -,_,$@).log)

# The typical run is listed first, so that a serial make writes its report
# even when SS fails.
check-idle-power: idle-power-typical idle-power-slow
	@grep -hE '^(PASS|FAIL|INFO)' $(LOG_DIR)/check_idle_power_typical.log $(LOG_DIR)/check_idle_power_slow.log

check-slvt: $(ROUTE_DB)
	$(PYTHON) scripts/check_slvt.py $(ROUTE_NETLIST)

# Clock and reset sequence of the testbench on the routed netlist, with a
# monitor of every root clock gate. The report is one of the hand-off
# reports. The RTL run is the quick check of the same bench.
SEQUENCE_REPORT := $(REPORTS_DIR)/netlist_sequence.rpt

.PHONY: check-sequence check-sequence-rtl

check-sequence: $(ROUTE_DB)
	sh tools/check_sequence.sh netlist $(SIM_DIR)/sequence_route $(SEQUENCE_REPORT) $(ROUTE_NETLIST)

check-sequence-rtl:
	sh tools/check_sequence.sh rtl $(SIM_DIR)/sequence_rtl $(SIM_DIR)/sequence_rtl/sequence_rtl.rpt $(RTL_FILES)

# SIGN-OFF
# The full run of the sign-off command, then every own check, among them the
# clock and reset sequence and the equivalence of the routed netlist that is
# handed off. All of them run, so that one report shows every miss. The
# sign-off runs and the own checks stay on lines without $(MAKE), so that
# make -n only prints them.
OWN_CHECKS     := check-scan check-xprop check-clocks check-sequence check-clock-tree check-idle-power check-slvt \
                  check-floorplan equivalence-route
SIGNOFF_MISSES := $(BUILD_DIR)/signoff_misses.txt

# Every release of the release table is built first, gds and views. Then
# the sign-off runs go three at a time in the table's order, and each phase
# also runs the own checks of the releases signed in the phase before, so
# that a release's own checks never write its build folder while its own
# sign-off run reads it. No phase runs more than three sign-off runs, the
# most that has been seen to fit in memory. Only SIGNOFF PASS counts; OPEN
# (misses on the pending list) is a miss here.
#
# A sign-off run copies the project for its planted faults and mutants and
# keeps its tools' files. Once its verdict is read, every file of its folder
# over 1 MB goes, but its report, its logs and the extracted parasitics,
# which other targets read. The run and each of its phases need
# SIGNOFF_FREE_GB of free disk space to start.
SIGNOFF_FREE_GB ?= 60
GRADE_LOG_DIR    = $(GRADE_BUILD_DIR)/logs
SIGNOFF_LOGS     = $(call signoff_logs,$(RELEASES))
SIGNOFF_OUT_DIRS = $(call signoff_out_dirs,$(RELEASES))
signoff_logs     = $(foreach release,$(1),$($(release).logs)/signoff.log)
signoff_out_dirs = $(foreach release,$(1),build/signoff/$(basename $(notdir $($(release).config))))

define signoff_cleanup
	find $(1) -type f -size +1M ! -name report.json ! -name '*.log' ! -name '*.spef' -delete
endef

free_space_check = free=$$(df --output=avail -BG build/. | tail -1 | tr -dc 0-9); \
  if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then echo "FAIL signoff: $$free GB free under build/$(1), $(SIGNOFF_FREE_GB) GB needed"; exit 1; fi; \
  echo "signoff: $$free GB free under build/$(1)"

# Phases
# The releases in threes, then each phase as RUNS/CHECKS (- for none): the
# first phase signs the first three, the last checks the last three.
comma := ,
empty :=
space := $(empty) $(empty)
define newline


endef
signoff_groups = $(if $(1),$(subst $(space),$(comma),$(wordlist 1,3,$(1))) $(call signoff_groups,$(wordlist 4,$(words $(1)),$(1))))
signoff_phases = $(join $(addsuffix /,$(call signoff_groups,$(1)) -),- $(call signoff_groups,$(1)))
phase_runs     = $(subst $(comma),$(space),$(filter-out -,$(firstword $(subst /, ,$(1)))))
phase_checks   = $(subst $(comma),$(space),$(filter-out -,$(lastword $(subst /, ,$(1)))))
phase_numbers  = $(wordlist 1,$(words $(1)),1 2 3 4 5 6 7 8 9)

# Phase $(3): the sign-off runs of releases $(1) and the own checks of
# releases $(2), side by side.
define signoff_phase
	@$(call free_space_check, before phase $(3))
	$(foreach release,$(1),$(SIGNOFF) run $($(release).config) -j $(SIGNOFF_JOBS) > $($(release).logs)/signoff.log 2>&1 &) \
	$(foreach release,$(2),for check in $(OWN_CHECKS); do \
	  $($(release).make) $$check > $($(release).logs)/own_$$check.log 2>&1 || echo "$($(release).release) $$check" >> $(SIGNOFF_MISSES); \
	done &) wait
	$(if $(1),$(call signoff_cleanup,$(call signoff_out_dirs,$(1))))
endef

# Releases $(1) signed with every own check; $(2) ends the line of a pass.
define signoff_releases
	@mkdir -p $(foreach release,$(1),$($(release).logs)) $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	$(foreach number,$(call phase_numbers,$(call signoff_phases,$(1))),$(newline)$(call signoff_phase,$(call phase_runs,$(word $(number),$(call signoff_phases,$(1)))),$(call phase_checks,$(word $(number),$(call signoff_phases,$(1)))),$(number)))
	@for log in $(call signoff_logs,$(1)); do \
	  tail -1 $$log; \
	  tail -1 $$log | grep -q '^SIGNOFF PASS' || echo "sign-off verdict in $$log: $$(tail -1 $$log | cut -c1-40)" >> $(SIGNOFF_MISSES); \
	done
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "FAIL signoff:" $$(cat $(SIGNOFF_MISSES)); exit 1; fi
	@echo "PASS signoff: $(2)"
endef

.PHONY: signoff-space signoff-products

signoff-space:
	@mkdir -p build
	@$(call free_space_check,)

signoff: signoff-space
	+$(MAKE) --no-print-directory $(foreach release,$(RELEASES),$($(release).views))
	$(call signoff_releases,$(RELEASES),the fourteen sign-off runs and every own check on the fourteen databases)

# Release 1.9 alone, both products, for quick runs. Its misses go to a file
# of their own, so that the full run's list stays.
PRODUCT_RELEASES := ECO7 GECO5

signoff-products: SIGNOFF_MISSES := $(BUILD_DIR)/signoff_products_misses.txt
signoff-products: signoff-space
	+$(MAKE) --no-print-directory $(foreach release,$(PRODUCT_RELEASES),$($(release).views))
	$(call signoff_releases,$(PRODUCT_RELEASES),the two sign-off runs of release 1.9 and every own check on its two databases)

# 1.1 GHZ SPEED GRADE
# Release 1.2's sources with the reset-flag fix as a third patch, and the
# core clock at the grade's period. The constraints take the same period
# from CORE_PERIOD_PS.
GRADE_PATCH     := eco/reset_flag.patch
GRADE_SRC       := build/1g1/src
GRADE_PERIOD_PS := 909
GRADE_PERIOD_NS := 0.909
GRADE_DESIGN    := build/1g1/design.json
GRADE_CONFIG    := signoff/doubs_prp_1g1.toml

.PHONY: grade-src grade-bench grade-bench-1000

build/1g1/hash/src.hash: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH) $(ECO_SOURCES),)

$(GRADE_SRC)/design.json: build/1g1/hash/src.hash
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $(ECO_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $(ECO2_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $(GRADE_PATCH)
	sed -i -e 's|"rtl/|"$(GRADE_SRC)/rtl/|' -e 's|"tb/doubs|"$(GRADE_SRC)/tb/doubs|' $@

$(GRADE_DESIGN): $(GRADE_SRC)/design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $< $@ --clock clk_core --period-ps $(GRADE_PERIOD_PS)

grade-src: $(GRADE_DESIGN)

grade-bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_bench -j $(SIGNOFF_JOBS)

# The grade's sources at the 1.0 GHz period, with a copy of the grade's
# configuration that names that design file.
build/1g1/design_1000.json: $(GRADE_SRC)/design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $< $@ --clock clk_core --period-ps 1000

build/1g1/doubs_prp_1g1_1000.toml: $(GRADE_CONFIG)
	sed -e 's|^design = .*|design = "build/1g1/design_1000.json"|' -e 's|CORE_PERIOD_PS = "909"|CORE_PERIOD_PS = "1000"|' $< > $@

grade-bench-1000: build/1g1/design_1000.json build/1g1/doubs_prp_1g1_1000.toml
	$(SIGNOFF) run build/1g1/doubs_prp_1g1_1000.toml --only design,bench --out build/signoff/grade_bench_1000 -j $(SIGNOFF_JOBS)

# THE GRADE'S LAYOUT
# Synthesized, placed, clock-tree built and routed again from the grade's
# sources at its period, in a build folder of its own, on release 1.2's die
# and pins. Registers, latches and clock gates stay off SLVT, so that SLVT
# goes on logic only.
GRADE_BUILD_DIR := build/$(DESIGN)_1g1
# Placement counts the setup cost of release 1.2's clock tree on the failing
# paths at 909 ps, the larger of its two measured figures.
GRADE_CLOCK_COST_PS ?= 24
GRADE_PLACE_REPAIR_SETUP ?= 0
SLVT_REGISTERS  := DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL
# The kit's RVT library at FF times these four cells' arcs from pin A
# otherwise than at SS, so a session with both corners would leave them
# untimed at FF.
FAST_LIBRARY_GAPS := XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
GRADE_DIRS      := BUILD_DIR=$(GRADE_BUILD_DIR) RESULTS_DIR=$(GRADE_BUILD_DIR)/results LOG_DIR=$(GRADE_BUILD_DIR)/logs \
                   REPORTS_DIR=$(GRADE_BUILD_DIR)/reports HASH_DIR=$(GRADE_BUILD_DIR)/hash ROUTE_DIR=$(GRADE_BUILD_DIR)/route \
                   VIEWS_DIR=$(GRADE_BUILD_DIR)/views
GRADE_MAKE       = $(MAKE) --no-print-directory $(GRADE_DIRS) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
                   DONT_USE="$(DONT_USE) $(SLVT_REGISTERS) $(FAST_LIBRARY_GAPS)" RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))" \
                   SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" CONFIG=$(GRADE_CONFIG) \
                   FROZEN_PIN_DEF=$(ECO2_BUILD_DIR)/route/$(DESIGN).def CLOCK_COST_PS=$(GRADE_CLOCK_COST_PS) \
                   PLACE_REPAIR_SETUP=$(GRADE_PLACE_REPAIR_SETUP) ROUTE_SETUP_FLOOR=-15.0 \
                   PORT_BUFFER_CELL=BUFx3_ASAP7_75t_R CASE_PORT_BUFFERS=test_mode CLOSURE_STAGES=1 \
                   POWER_PERIOD=$(GRADE_PERIOD_NS) SIM_PERIOD_NS=$(GRADE_PERIOD_NS) SIM_BENCH_DIR=$(GRADE_SRC)/tb \
                   USE_TIMER_SETTINGS=1 LIBRARY_GAP_CHECK=1

.PHONY: grade-synth grade-place grade grade-views grade-check

grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN) eco2
	$(GRADE_MAKE) place

grade: $(GRADE_DESIGN) eco2
	$(GRADE_MAKE) route gds

grade-views: grade
	$(GRADE_MAKE) views

# One own check on the grade's database (make grade-check CHECK=check-scan).
grade-check:
	$(GRADE_MAKE) $(CHECK)

# The landing check's part of the grade: its placement held to the
# floorplan and scan targets, proved equal to its RTL, and the sign-off
# command's early check on it.
.PHONY: grade-floorplan grade-equivalence grade-early

grade-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD_DIR)/results/3_place.def --out build/signoff/grade_early \
	  -j $(SIGNOFF_JOBS)

# RELEASE TABLE
# Every release that make signoff builds and signs, one entry each, in build
# order. Release 1.0 and the grade (release 1.3) are full flows with their
# own targets above, and their entries give only what the other entries and
# the sign-off phases read. Every other release is a functional ECO on the
# routed database of the release named by its from field, so the RTL and
# scripts of the releases before it stay as they are. Its patches are
# applied in turn to a copy of the sources, whose design file names the
# patched files. In its own build folder, synthesis runs as for a full flow,
# then the ECO stage in place of placement, clock tree and routing, with the
# make variables of the entry in their order. An entry with a period (ps)
# belongs to the 1.1 GHz product, and its design file is made for that
# period.
RELEASES := MAIN ECO ECO2 GRADE ECO3 GECO ECO4 GECO2 ECO5 GECO3 ECO6 GECO4 ECO7 GECO5

ECO_PATCH   := eco/replica_cut.patch
ECO2_PATCH  := eco/loop_state.patch
ECO3_PATCH  := eco/report_once.patch
ECO4_PATCH  := eco/result_stream.patch
ECO5_PATCH  := eco/port_faults.patch
ECO6_PATCH  := eco/replica_overtake.patch
ECO7_PATCH  := eco/replica_restart.patch
ECO_SOURCES := design.json $(wildcard rtl/*.v tb/*.sv)

release_dirs = BUILD_DIR=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports HASH_DIR=$(1)/hash \
               ROUTE_DIR=$(1)/route VIEWS_DIR=$(1)/views
release_rtl  = RTL_FILES="$(addprefix $(1)/,$(RTL_FILES))" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)"

# The 1.1 GHz product's ECO runs: the grade's settings, hold repair in both
# modes and the post-route electrical check. $(1) is the entry, $(2) the
# prefix of the new cells.
grade_eco_variables = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) DONT_USE="$(DONT_USE) $(SLVT_REGISTERS) $(FAST_LIBRARY_GAPS)" \
                      $(call release_rtl,$($(1)_SRC)) CONFIG=$($(1)_CONFIG) ECO_START_DB=$($(1).start) ECO_PREFIX=$(2) \
                      ECO_MODE_TIMING=1 ECO_ELECTRICAL_CHECK=1 ECO_HOLD_REPAIR_MODES="func shift" ECO_NEW_CELL_VT=R \
                      ECO_NET_BUFFERS="$($(1)_NET_BUFFERS)" POWER_PERIOD=$(GRADE_PERIOD_NS) SIM_PERIOD_NS=$(GRADE_PERIOD_NS) \
                      SIM_BENCH_DIR=$($(1)_SRC)/tb USE_TIMER_SETTINGS=1 LIBRARY_GAP_CHECK=1

# Release 1.0
MAIN.release := 1.0
MAIN.route   := $(ROUTE_DB)
MAIN.built   := $(GDS_FILE)
MAIN.views   := gds views
MAIN.config  := $(CONFIG)
MAIN.logs    := $(LOG_DIR)
MAIN.make     = $(MAKE) --no-print-directory

# Release 1.1: the replica cut. Its copy takes the design file from the
# checkout, where later releases take it through their patches.
ECO.release   := 1.1
ECO.target    := eco
ECO.from      := MAIN
ECO.patches   := $(ECO_PATCH)
ECO.copy      := rtl tb
ECO.source    := build/eco/src
ECO.build     := build/$(DESIGN)_eco
ECO.config    := signoff/doubs_prp_eco.toml
ECO.variables  = ECO_START_DB=$(ECO.start) $(call release_rtl,$(ECO_SRC)) CONFIG=$(ECO_CONFIG)

# Release 1.2: the loop state. Its patch also carries the bench's design
# file, for plusargs that only the new bench knows. Its changed registers
# sit behind an 8-bit compare, where nets replaced on the strength of
# simulation failed the proof, so every changed endpoint takes its own new
# cone.
ECO2.release   := 1.2
ECO2.target    := eco2
ECO2.from      := ECO
ECO2.patches   := $(ECO_PATCH) $(ECO2_PATCH)
ECO2.source    := build/eco2/src
ECO2.build     := build/$(DESIGN)_eco2
ECO2.config    := signoff/doubs_prp_eco2.toml
ECO2.variables  = ECO_START_DB=$(ECO2.start) ECO_PREFIX=eco2 ECO_DIFF_ARGS=--own-cones $(call release_rtl,$(ECO2_SRC)) \
                  CONFIG=$(ECO2_CONFIG)
ECO2_PICTURE_MARK ?= eco2_* u_config.loop_written* u_config.read_written* u_config.tbl_written* u_clocks.all_met* \
                     u_accum.event_due*

# Release 1.3, the 1.1 GHz grade
GRADE.release := 1.3
GRADE.route   := $(GRADE_BUILD_DIR)/route/$(DESIGN).odb
GRADE.built   := grade
GRADE.views   := grade-views
GRADE.config  := $(GRADE_CONFIG)
GRADE.logs     = $(GRADE_LOG_DIR)
GRADE.make     = $(GRADE_MAKE)

# Release 1.4: the grade's three patches and the report-once patch, which
# completes the reset flag's condition and mends the report token handshake.
ECO3.release   := 1.4
ECO3.target    := eco3
ECO3.from      := ECO2
ECO3.patches   := $(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH) $(ECO3_PATCH)
ECO3.source    := build/eco3/src
ECO3.build     := build/$(DESIGN)_eco3
ECO3.config    := signoff/doubs_prp_eco3.toml
ECO3.variables  = ECO_START_DB=$(ECO3.start) ECO_PREFIX=eco3 $(call release_rtl,$(ECO3_SRC)) SIM_BENCH_DIR=$(ECO3_SRC)/tb \
                  ECO_MODE_TIMING=1 ECO_PORT_BUFFERS="test_mode BUFx12f_ASAP7_75t_R" CONFIG=$(ECO3_CONFIG)
ECO3_PICTURE_MARK ?= eco3_* u_config.held_q* u_sequencer.shadow_seen*

# Release 1.5: release 1.4's RTL on the grade's database at its period
GECO.release   := 1.5
GECO.target    := grade-eco
GECO.from      := GRADE
GECO.patches   := $(ECO3.patches)
GECO.source    := build/1g1_eco/src
GECO.build     := build/$(DESIGN)_1g1_eco
GECO.config    := signoff/doubs_prp_1g1_eco.toml
GECO.period    := $(GRADE_PERIOD_PS)
GECO.variables  = $(call grade_eco_variables,GECO,eco15)
GECO_PICTURE_MARK ?= eco15_* u_config.held_q* u_sequencer.dump_due* u_sequencer.lost_dump*

# The operator choices of release 1.0's synthesis, whose units that no patch
# touched (the resampler's multipliers among them) are still the cells of the
# 1.0 GHz line's layouts. Release 1.6's resynthesis builds as they say, so
# that the sign-off's proof of the ECO netlist against it meets the same
# structure: a free resynthesis built the resampler's Farrow multipliers
# otherwise (6,316 cells against 6,111), and 21 of their registers stayed
# undecided.
MAIN_CHOICES := $(RESULTS_DIR)/synth_choices.txt
$(MAIN_CHOICES): $(NETLIST)

# Release 1.6 at 1.0 GHz: release 1.4's patches and the result-stream patch
# on release 1.4's database. Release 1.4's port buffer is in that database
# already.
ECO4.release   := 1.6 (1.0 GHz)
ECO4.target    := eco4
ECO4.from      := ECO3
ECO4.patches   := $(ECO3.patches) $(ECO4_PATCH)
ECO4.source    := build/eco4/src
ECO4.build     := build/$(DESIGN)_eco4
ECO4.config    := signoff/doubs_prp_eco4.toml
ECO4.variables  = ECO_START_DB=$(ECO4.start) ECO_PREFIX=eco16 $(call release_rtl,$(ECO4_SRC)) SIM_BENCH_DIR=$(ECO4_SRC)/tb \
                  ECO_MODE_TIMING=1 ECO_ELECTRICAL_CHECK=1 ECO_HOLD_REPAIR_MODES="func shift" ECO_NEW_CELL_VT=R \
                  ECO_NET_BUFFERS="$(ECO4_NET_BUFFERS)" ECO_REPAIR_PARASITICS=placement \
                  ECO_PLACE_FANOUT_LIMIT=16 ECO_HOLD_LEAF_PEERS=1 \
                  ECO_LEAF_SINKS=spread ECO_LEAF_SINK_RADIUS_UM=15 SYNTH_LIKE=$(MAIN_CHOICES) ECO_SEARCH_THREADS=1 \
                  CONFIG=$(ECO4_CONFIG)
ECO4_PICTURE_MARK ?= eco16_*

# Release 1.6 at 1.1 GHz: the same five patches on release 1.5's database
GECO2.release   := 1.6 (1.1 GHz)
GECO2.target    := grade-eco2
GECO2.from      := GECO
GECO2.patches   := $(ECO4.patches)
GECO2.source    := build/1g1_eco2/src
GECO2.build     := build/$(DESIGN)_1g1_eco2
GECO2.config    := signoff/doubs_prp_1g1_eco2.toml
GECO2.period    := $(GRADE_PERIOD_PS)
GECO2.variables  = $(call grade_eco_variables,GECO2,eco16) ECO_HOLD_LEAF_PEERS=1 ECO_LEAF_SINKS=spread \
                   ECO_LEAF_SINK_RADIUS_UM=15 ECO_PLACE_FANOUT_LIMIT=16 ECO_SEARCH_THREADS=1
GECO2_PICTURE_MARK ?= eco16_*

# Release 1.7 at 1.0 GHz: the sixth patch on release 1.6's database, with
# release 1.6's settings and operator choices. The time-base flag's new
# gate reads smp_tvalid, whose only load in the start is a hold buffer, and
# the sign-off's port check refuses a port that meets logic directly, so
# new gates read input ports through such a buffer.
ECO5.release   := 1.7 (1.0 GHz)
ECO5.target    := eco5
ECO5.from      := ECO4
ECO5.patches   := $(ECO4.patches) $(ECO5_PATCH)
ECO5.source    := build/eco5/src
ECO5.build     := build/$(DESIGN)_eco5
ECO5.config    := signoff/doubs_prp_eco5.toml
ECO5.variables  = ECO_START_DB=$(ECO5.start) ECO_PREFIX=eco17 ECO_DIFF_ARGS=--through-input-buffers \
                  $(call release_rtl,$(ECO5_SRC)) SIM_BENCH_DIR=$(ECO5_SRC)/tb \
                  ECO_MODE_TIMING=1 ECO_ELECTRICAL_CHECK=1 ECO_HOLD_REPAIR_MODES="func shift" ECO_NEW_CELL_VT=R \
                  ECO_NET_BUFFERS="$(ECO5_NET_BUFFERS)" ECO_REPAIR_PARASITICS=placement \
                  ECO_PLACE_FANOUT_LIMIT=16 ECO_HOLD_LEAF_PEERS=1 \
                  ECO_LEAF_SINKS=spread ECO_LEAF_SINK_RADIUS_UM=15 SYNTH_LIKE=$(MAIN_CHOICES) ECO_SEARCH_THREADS=1 \
                  CONFIG=$(ECO5_CONFIG)
ECO5_PICTURE_MARK ?= eco17_*

# Release 1.7 at 1.1 GHz: the same six patches on release 1.6's database at
# 909 ps
GECO3.release   := 1.7 (1.1 GHz)
GECO3.target    := grade-eco3
GECO3.from      := GECO2
GECO3.patches   := $(ECO5.patches)
GECO3.source    := build/1g1_eco3/src
GECO3.build     := build/$(DESIGN)_1g1_eco3
GECO3.config    := signoff/doubs_prp_1g1_eco3.toml
GECO3.period    := $(GRADE_PERIOD_PS)
GECO3.variables  = $(call grade_eco_variables,GECO3,eco17) ECO_HOLD_LEAF_PEERS=1 ECO_LEAF_SINKS=spread \
                   ECO_LEAF_SINK_RADIUS_UM=15 ECO_PLACE_FANOUT_LIMIT=16 ECO_SEARCH_THREADS=1
GECO3_PICTURE_MARK ?= eco17_*

# Release 1.8 at 1.0 GHz: the seventh patch on release 1.7's database, with
# release 1.7's settings
ECO6.release   := 1.8 (1.0 GHz)
ECO6.target    := eco6
ECO6.from      := ECO5
ECO6.patches   := $(ECO5.patches) $(ECO6_PATCH)
ECO6.source    := build/eco6/src
ECO6.build     := build/$(DESIGN)_eco6
ECO6.config    := signoff/doubs_prp_eco6.toml
ECO6.variables  = ECO_START_DB=$(ECO6.start) ECO_PREFIX=eco18 ECO_DIFF_ARGS=--through-input-buffers \
                  $(call release_rtl,$(ECO6_SRC)) SIM_BENCH_DIR=$(ECO6_SRC)/tb \
                  ECO_MODE_TIMING=1 ECO_ELECTRICAL_CHECK=1 ECO_HOLD_REPAIR_MODES="func shift" ECO_NEW_CELL_VT=R \
                  ECO_NET_BUFFERS="$(ECO6_NET_BUFFERS)" ECO_REPAIR_PARASITICS=placement \
                  ECO_PLACE_FANOUT_LIMIT=16 ECO_HOLD_LEAF_PEERS=1 \
                  ECO_LEAF_SINKS=spread ECO_LEAF_SINK_RADIUS_UM=15 SYNTH_LIKE=$(MAIN_CHOICES) ECO_SEARCH_THREADS=1 \
                  CONFIG=$(ECO6_CONFIG)
ECO6_PICTURE_MARK ?= eco18_*

# Release 1.8 at 1.1 GHz: the same seven patches on release 1.7's database
# at 909 ps
GECO4.release   := 1.8 (1.1 GHz)
GECO4.target    := grade-eco4
GECO4.from      := GECO3
GECO4.patches   := $(ECO6.patches)
GECO4.source    := build/1g1_eco4/src
GECO4.build     := build/$(DESIGN)_1g1_eco4
GECO4.config    := signoff/doubs_prp_1g1_eco4.toml
GECO4.period    := $(GRADE_PERIOD_PS)
GECO4.variables  = $(call grade_eco_variables,GECO4,eco18) ECO_HOLD_LEAF_PEERS=1 ECO_LEAF_SINKS=spread \
                   ECO_LEAF_SINK_RADIUS_UM=15 ECO_PLACE_FANOUT_LIMIT=16 ECO_SEARCH_THREADS=1
GECO4_PICTURE_MARK ?= eco18_*

# Release 1.9 at 1.0 GHz: the eighth patch on release 1.8's database, with
# release 1.8's settings
ECO7.release   := 1.9 (1.0 GHz)
ECO7.target    := eco7
ECO7.from      := ECO6
ECO7.patches   := $(ECO6.patches) $(ECO7_PATCH)
ECO7.source    := build/eco7/src
ECO7.build     := build/$(DESIGN)_eco7
ECO7.config    := signoff/doubs_prp_eco7.toml
ECO7.variables  = ECO_START_DB=$(ECO7.start) ECO_PREFIX=eco19 ECO_DIFF_ARGS=--through-input-buffers \
                  $(call release_rtl,$(ECO7_SRC)) SIM_BENCH_DIR=$(ECO7_SRC)/tb \
                  ECO_MODE_TIMING=1 ECO_ELECTRICAL_CHECK=1 ECO_HOLD_REPAIR_MODES="func shift" ECO_NEW_CELL_VT=R \
                  ECO_NET_BUFFERS="$(ECO7_NET_BUFFERS)" ECO_REPAIR_PARASITICS=placement \
                  ECO_PLACE_FANOUT_LIMIT=16 ECO_HOLD_LEAF_PEERS=1 \
                  ECO_LEAF_SINKS=spread ECO_LEAF_SINK_RADIUS_UM=15 SYNTH_LIKE=$(MAIN_CHOICES) ECO_SEARCH_THREADS=1 \
                  CONFIG=$(ECO7_CONFIG)
ECO7_PICTURE_MARK ?= eco19_*

# Release 1.9 at 1.1 GHz: the same eight patches on release 1.8's database
# at 909 ps
GECO5.release   := 1.9 (1.1 GHz)
GECO5.target    := grade-eco5
GECO5.from      := GECO4
GECO5.patches   := $(ECO7.patches)
GECO5.source    := build/1g1_eco5/src
GECO5.build     := build/$(DESIGN)_1g1_eco5
GECO5.config    := signoff/doubs_prp_1g1_eco5.toml
GECO5.period    := $(GRADE_PERIOD_PS)
GECO5.variables  = $(call grade_eco_variables,GECO5,eco19) ECO_HOLD_LEAF_PEERS=1 ECO_LEAF_SINKS=spread \
                   ECO_LEAF_SINK_RADIUS_UM=15 ECO_PLACE_FANOUT_LIMIT=16 ECO_SEARCH_THREADS=1
GECO5_PICTURE_MARK ?= eco19_*

# Existing nets that the post-route electrical check found over its limit
# less the margin, each with the buffer that goes at its driver (net, cell).
GECO_NET_BUFFERS  ?=
# Release 1.6 at 1.0 GHz: two of the loops' nets that feed release 1.2's
# gates, u_loops._2967_ (six loads) and u_loops._2978_ (four), reach up to
# 315 ps of slew by the new wires' coupling (limit less margin 310 ps) in the
# trial layouts; and three scan-enable nets that the new registers join
# through their clock peers (net1866, net1858 and, once the spread kept to
# 15 um, net1927: 18, 2 and 20 pins within the margin).
ECO4_NET_BUFFERS  ?= u_loops._2967_ BUFx4f_ASAP7_75t_R u_loops._2978_ BUFx4f_ASAP7_75t_R \
                     net1866 BUFx12f_ASAP7_75t_R net1858 BUFx12f_ASAP7_75t_R net1927 BUFx12f_ASAP7_75t_R
# Release 1.6 at 1.1 GHz: two new nets from the symbol records' QN to their
# logic and to the next scan input, which cross from the sequencer to the
# configuration unit, reach 320 to 330 ps of slew after routing; and four of
# the report area's scan-enable nets, which the new registers join through
# their clock peers (54, 33, 30 and 7 pins within the margin, up to 548 ps
# on net1780 behind an INVx2), and a fifth (net1739, 20 pins) once the new
# sinks were spread over the leaves.
GECO2_NET_BUFFERS ?= eco16_net_1257 BUFx4f_ASAP7_75t_R eco16_net_1370 BUFx4f_ASAP7_75t_R \
                     net1780 BUFx12f_ASAP7_75t_R net1782 BUFx12f_ASAP7_75t_R net1774 BUFx12f_ASAP7_75t_R \
                     net1758 BUFx12f_ASAP7_75t_R net1739 BUFx12f_ASAP7_75t_R
# Release 1.7 at 1.0 GHz: the scan-enable net net1911 (30 pins, the
# sequencer's symbol records among them), which the new registers join
# through their clock peers, reaches 313 ps of slew in the first layout
# (limit less margin 310 ps).
ECO5_NET_BUFFERS  ?= net1911 BUFx12f_ASAP7_75t_R
GECO3_NET_BUFFERS ?=
# Release 1.8 at 1.0 GHz: a loops net that feeds release 1.2's gates,
# u_loops._2922_ (five loads), reaches 318 ps of slew by the new wires'
# coupling in the first layout (limit less margin 310 ps).
ECO6_NET_BUFFERS  ?= u_loops._2922_ BUFx4f_ASAP7_75t_R
# Release 1.8 at 1.1 GHz: two new nets of the predictor's staged symbol
# numbers, eco18_net_190 from stage_after_sym[9] to its compare and to the
# next scan input, and eco18_net_259, reach 326 and 315 ps of slew after
# routing in the first layout.
GECO4_NET_BUFFERS ?= eco18_net_190 BUFx4f_ASAP7_75t_R eco18_net_259 BUFx4f_ASAP7_75t_R
ECO7_NET_BUFFERS  ?=
# Release 1.9 at 1.1 GHz: the inverters u_replica._3370_ to _3399_ of the
# replica unit drive up to four loads each in the start. The refused
# commit's compare adds three loads to eleven of them, and
# those nets reach 308 to 321 ps of slew after routing (limit 320 ps, less
# the stage's margin 310 ps): the post-route electrical check stopped the
# layouts on u_replica._1552_, _1548_ and _1549_, the sign-off command's
# extraction put u_replica._1546_ at 321.4 ps where the stage's check saw
# 310.0 ps, and _0417_, another inverter's output in the replica unit
# (u_replica._2990_), gains three loads and reached 320 ps. Each drives one
# buffer at its driver.
GECO5_NET_BUFFERS ?= _0417_ BUFx4f_ASAP7_75t_R \
                     u_replica._1538_ BUFx4f_ASAP7_75t_R u_replica._1539_ BUFx4f_ASAP7_75t_R \
                     u_replica._1541_ BUFx4f_ASAP7_75t_R u_replica._1543_ BUFx4f_ASAP7_75t_R \
                     u_replica._1544_ BUFx4f_ASAP7_75t_R u_replica._1546_ BUFx4f_ASAP7_75t_R \
                     u_replica._1548_ BUFx4f_ASAP7_75t_R u_replica._1549_ BUFx4f_ASAP7_75t_R \
                     u_replica._1551_ BUFx4f_ASAP7_75t_R u_replica._1552_ BUFx4f_ASAP7_75t_R \
                     u_replica._1553_ BUFx4f_ASAP7_75t_R

# Variables of one ECO entry $(1): the names that other targets and
# documents read, and the fields that later entries and the phases take.
# Release 1.1 keeps no start variable of its own, since ECO_START_DB set
# in this make would switch release 1.0's stages into ECO mode.
define release_fields
$(1)_SRC       := $($(1).source)
$(1)_BUILD_DIR := $($(1).build)
$(1)_CONFIG    := $($(1).config)
$(1)_DIRS      := $(call release_dirs,$($(1).build))
$(1)_LOG_DIR    = $$($(1)_BUILD_DIR)/logs
$(1)_WITNESS_RECORD := $(wildcard eco/witnesses/$(basename $(notdir $($(1).config))).json)
$(1)_MAKE       = $$(MAKE) --no-print-directory $$($(1)_DIRS) $$($(1).variables) ECO_WITNESS_RECORD=$$($(1)_WITNESS_RECORD)
$(1).copy      ?= rtl tb design.json
$(1).start     := $($($(1).from).route)
$(if $(filter-out ECO,$(1)),$(1)_START_DB := $$($(1).start))
$(1).route     := $($(1).build)/route/$(DESIGN).odb
$(1).built     := $($(1).target)
$(1).design    := $(if $($(1).period),$(dir $($(1).source))design.json,$($(1).source)/design.json)
$(1).views     := $($(1).target)-views
$(1).logs       = $$($(1)_LOG_DIR)
$(1).make       = $$($(1)_MAKE)
endef

# Targets of one ECO entry $(1), for example eco2-src, eco2-synth, eco2 (the
# ECO stage and the GDS), eco2-views, eco2-equivalence, eco2-check (one own
# check, make eco2-check CHECK=check-scan), eco2-bench, and eco2-picture
# where the entry marks cells. At 1.0 GHz the views follow release 1.0's.
define release_rules
.PHONY: $($(1).target) $(addprefix $($(1).target)-,src synth views equivalence check bench witnesses)

$(dir $($(1).source))hash/src.hash: FORCE
	$$(call hash_inputs,$$($(1).patches) $$(ECO_SOURCES),)

$($(1).source)/design.json: $(dir $($(1).source))hash/src.hash
	rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	cp -r $$($(1).copy) $$($(1)_SRC)/
	$$(foreach patch,$$($(1).patches),patch -p1 --quiet --no-backup-if-mismatch -d $$($(1)_SRC) < $$(patch)$$(newline))
ifeq ($(filter design.json,$($(1).copy)),)
	sed -e 's|"rtl/|"$$($(1)_SRC)/rtl/|' -e 's|"tb/doubs|"$$($(1)_SRC)/tb/doubs|' design.json > $$@
else
	sed -i -e 's|"rtl/|"$$($(1)_SRC)/rtl/|' -e 's|"tb/doubs|"$$($(1)_SRC)/tb/doubs|' $$@
endif

ifneq ($($(1).period),)
$(1)_DESIGN := $($(1).design)

$($(1).design): $($(1).source)/design.json scripts/grade_design.py
	$$(PYTHON) scripts/grade_design.py $$< $$@ --clock clk_core --period-ps $($(1).period)
endif

$($(1).target)-src: $($(1).design)

$($(1).target)-synth: $($(1).design)
	$$($(1)_MAKE) synth

$($(1).target): $($(1).design) $($($(1).from).built)
	$$($(1)_MAKE) route gds

$($(1).target)-views: $($(1).target) $(if $($(1).period),,views)
	$$($(1)_MAKE) views

$($(1).target)-equivalence: $($(1).target)
	$$($(1)_MAKE) equivalence-route

$($(1).target)-check:
	$$($(1)_MAKE) $$(CHECK)

# The witnesses of the built ECO's comparison and proof, recorded for the
# release, so that every later build draws the same patch.
$($(1).target)-witnesses:
	@mkdir -p eco/witnesses
	$$(PYTHON) scripts/record_witnesses.py record $$($(1)_BUILD_DIR)/results/eco_compare.json \
	  $$$$(ls $$($(1)_BUILD_DIR)/results/eco_witnesses_*.json 2>/dev/null) \
	  --def-md5 $$$$(md5sum $$($(1)_BUILD_DIR)/route/$$(DESIGN).def | cut -c1-32) --target "make $($(1).target)" \
	  --output eco/witnesses/$(basename $(notdir $($(1).config))).json

$($(1).target)-bench: $($(1).design)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only lock,design,bench --out build/signoff/$(subst -,_,$($(1).target))_bench -j $$(SIGNOFF_JOBS)

ifdef $(1)_PICTURE_MARK
.PHONY: $($(1).target)-picture

$($(1).target)-picture: $($(1).target)
	$$($(1)_MAKE) picture PICTURE_NAME=$(subst -,_,$($(1).target)) PICTURE_MARK='$$($(1)_PICTURE_MARK)'
	convert $$($(1)_BUILD_DIR)/reports/$(subst -,_,$($(1).target)).png -resize 640x doc/images/$(notdir $($(1).build))_layout.png
endif
endef

$(foreach release,$(RELEASES),$(if $($(release).from),$(eval $(call release_fields,$(release)))$(eval $(call release_rules,$(release)))))

# BENCH AT 96 LAGS
# The products build 32 lags, where the smoke run's round on a SCHEDULE that
# selects slot 5 skips with a note. This target builds release 1.9's sources
# at 96 lags and plays the smoke run on cases generated for that size, in a
# folder of its own, whose tests/cases the bench reads. The RTL instantiates
# the kit's clock gate and mux cells, so the build takes the kit's cell
# models. LAGS96_SRC=build/eco4/src runs release 1.6's sources the same way.
LAGS96_SRC ?= $(ECO7_SRC)
LAGS96_DIR := build/lags96

.PHONY: lags96-bench

lags96-bench: $(ECO7_SRC)/design.json
	rm -rf $(LAGS96_DIR)
	mkdir -p $(LAGS96_DIR)/tests $(LAGS96_DIR)/rtl
	$(PYTHON) model/gen_cases.py --lags 96 --out $(LAGS96_DIR)/tests/cases smoke
	cp $(LAGS96_SRC)/rtl/*.v $(LAGS96_DIR)/rtl/
	sed -i 's/parameter LAGS = 32/parameter LAGS = 96/' $(LAGS96_DIR)/rtl/doubs_prp.v
	$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(LAGS96_DIR)/asap7_cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module doubs_prp_tb \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j 2 --Mdir $(LAGS96_DIR)/obj -o bench \
	    $(LAGS96_DIR)/asap7_cells.v $(LAGS96_SRC)/tb/models/*.v $(LAGS96_DIR)/rtl/*.v $(LAGS96_SRC)/tb/doubs_prp_tb.sv
	cd $(LAGS96_DIR) && obj/bench +verilator+seed+1 +test=smoke +period_ns=1 > smoke.log
	@grep -q '^BENCH PASS' $(LAGS96_DIR)/smoke.log || { grep -m 5 ERROR $(LAGS96_DIR)/smoke.log; echo "FAIL lags96-bench"; exit 1; }
	@echo "PASS lags96-bench: smoke run at 96 lags"

# PREDICTOR DUE COMPARE
# The top-level bench cannot run the ring 2^25 samples past a schedule, so
# this target runs release 1.9's predictor alone on a ring count that starts
# 20,000, 2^25 + 2^22 and 2^26 + 2^22 samples past occasion 0. Each run must
# catch up with the ring, and no occasion after the first may be staged
# before the ring holds its first sample. DUE_SRC=DIR runs the predictor of
# another source tree with the ring count port on the same bench.
DUE_SRC ?= $(ECO7_SRC)
DUE_DIR := build/predictor_due

.PHONY: predictor-due-bench

predictor-due-bench: $(ECO7_SRC)/design.json
	rm -rf $(DUE_DIR)
	mkdir -p $(DUE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module predictor_due_tb \
	    -j 2 --Mdir $(DUE_DIR)/obj -o bench $(ECO7_SRC)/tb/predictor_due_tb.sv $(DUE_SRC)/rtl/prp_predictor.v
	$(DUE_DIR)/obj/bench > $(DUE_DIR)/due.log 2>&1 || true
	@grep -q '^BENCH PASS' $(DUE_DIR)/due.log || { grep -m 5 ERROR $(DUE_DIR)/due.log; echo "FAIL predictor-due-bench"; exit 1; }
	@echo "PASS predictor-due-bench: the predictor catches up from 2^26 samples behind"

# RELEASE 1.2 AT THE 1.1 GHZ GRADE'S PERIOD
# Release 1.2's routed database timed with the constraints at the grade's
# core period, each mode and corner in a session of its own, on the
# parasitics of release 1.2's sign-off run. GRADE_PERIOD_PS=1000 times it as
# released, to compare with that run. Nothing here builds or writes a
# database.
GRADE_DB         ?= $(ECO2_BUILD_DIR)/route/$(DESIGN).odb
GRADE_SPEF_DIR   ?= build/signoff/doubs_prp_eco2/parasitics
GRADE_REPORT_DIR ?= $(ECO2_BUILD_DIR)/reports/grade_$(GRADE_PERIOD_PS)
GRADE_SWAP_FILE  ?=
GRADE_SESSIONS   := $(addprefix eco2-grade-timing-,func-SS func-FF shift-SS shift-FF)

.PHONY: eco2-grade-timing eco2-grade-slvt $(GRADE_SESSIONS)

$(GRADE_SESSIONS): export GRADE_MODE = $(word 1,$(subst -, ,$(subst eco2-grade-timing-,,$@)))
$(GRADE_SESSIONS): export GRADE_CORNER = $(word 2,$(subst -, ,$(subst eco2-grade-timing-,,$@)))
$(GRADE_SESSIONS): export GRADE_LIB_FILES = $(if $(filter SS,$(GRADE_CORNER)),$(LIB_FILES),$(FAST_LIB_FILES)) \
                                            $(MACRO_LIB_FILES)
$(GRADE_SESSIONS): export GRADE_SDC = constraints/$(DESIGN)_$(GRADE_MODE).sdc
$(GRADE_SESSIONS): export GRADE_SPEF = $(GRADE_SPEF_DIR)/$(GRADE_CORNER).spef
$(GRADE_SESSIONS): export GRADE_REPORT_DIR := $(GRADE_REPORT_DIR)
$(GRADE_SESSIONS): export GRADE_SWAP_FILE := $(GRADE_SWAP_FILE)
$(GRADE_SESSIONS): export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)
$(GRADE_SESSIONS): export CHECK_DB = $(GRADE_DB)
$(GRADE_SESSIONS):
	@mkdir -p $(ECO2_LOG_DIR)
	$(call run_layout,scripts/grade_timing.tcl,$(ECO2_LOG_DIR)/$(subst -,_,$@)$(if $(GRADE_SWAP_FILE),_slvt).log)

eco2-grade-timing: $(GRADE_SESSIONS)

# The same sessions with every logic cell of the failing setup cone at SS in
# the functional mode on its SLVT twin, in the sessions only.
eco2-grade-slvt: eco2-grade-timing-func-SS
	$(MAKE) --no-print-directory eco2-grade-timing GRADE_SWAP_FILE=$(GRADE_REPORT_DIR)/func_SS.cone

# Release 1.4's power and drop at the SS corner, taken once with a copy of
# its configuration that sets the power corner; its released configuration
# and its record stay as they are.
.PHONY: eco3-drop-slow

build/eco3/doubs_prp_eco3_slow.toml: $(ECO3_CONFIG)
	{ cat $<; printf '\n[power]\ncorner = "SS"\n'; } > $@

eco3-drop-slow: build/eco3/doubs_prp_eco3_slow.toml
	$(SIGNOFF) run $< --only power,ir --out build/signoff/eco3_drop_slow -j $(SIGNOFF_JOBS)

# LAYOUT PICTURE
# The routed layout; PICTURE_DEF and PICTURE_NAME pick another stage.
PICTURE_DEF  ?= $(ROUTE_DIR)/$(DESIGN).def
PICTURE_NAME ?= route
PICTURE_RESOLUTION ?= 0.25
PICTURE_MARK ?=
PICTURE_AREA ?=
export PICTURE_MARK PICTURE_AREA
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	PICTURE_FILE=$(realpath $(REPORTS_DIR))/$(PICTURE_NAME).png \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1

# Small copy of the picture for the README (generated; committed)
readme-picture: picture
	convert $(REPORTS_DIR)/$(PICTURE_NAME).png -resize 640x doc/images/doubs_prp_layout.png

# Pictures of the ECO database with its new cells marked: the whole block,
# and the window around the replica port where the new cells lie (um).
ECO_PICTURE_AREA ?= 15 100 60 140
eco-picture: eco
	$(ECO_MAKE) picture PICTURE_NAME=eco PICTURE_MARK='eco_*'
	$(ECO_MAKE) picture PICTURE_NAME=eco_detail PICTURE_MARK='eco_*' PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  PICTURE_RESOLUTION=0.04
	convert $(ECO_BUILD_DIR)/reports/eco.png -resize 640x doc/images/doubs_prp_eco_layout.png
	convert $(ECO_BUILD_DIR)/reports/eco_detail.png -resize 640x doc/images/doubs_prp_eco_detail.png

# The later ECOs' pictures (eco2-picture and on) come from the release
# table, with the cells and registers of each one's PICTURE_MARK marked.

# Picture of the grade's routed database.
grade-picture: grade
	$(GRADE_MAKE) picture PICTURE_NAME=grade
	convert $(GRADE_BUILD_DIR)/reports/grade.png -resize 640x doc/images/doubs_prp_1g1_layout.png

# RESET-FLAG PROBE
# Div4 resets swept over the tail of the last occasion after CONTROL stop, on
# one source folder at one core period, for example
# make probe-reset-flag PROBE_RTL=build/eco2/src/rtl PROBE_PERIOD=0.909.
# The default is the grade's sources at the grade's period.
PROBE_RTL    ?= $(GRADE_SRC)/rtl
PROBE_PERIOD ?= 0.909
PROBE_NAME   ?= $(notdir $(patsubst %/src/rtl,%,$(PROBE_RTL)))_$(PROBE_PERIOD)
PROBE_DIR    ?= build/probe/$(PROBE_NAME)
PROBE_REPORT ?= $(PROBE_DIR)/reset_flag_probe.rpt

.PHONY: probe-reset-flag

probe-reset-flag: $(ECO_SRC)/design.json $(ECO2_SRC)/design.json $(GRADE_SRC)/design.json
	sh tools/probe_reset_flag.sh $(PROBE_RTL) $(PROBE_PERIOD) $(PROBE_DIR) $(PROBE_REPORT)

# RESET AND REPORT PROBE
# Resets of each domain alone swept over the tail of the last occasion, the
# loops' update and a waiting header, with the held slot taken from the
# ports, on one source folder at one core period, for example
# make probe-reset-report PROBE_RTL=build/eco3/src/rtl PROBE_PERIOD=1.0.
# The netlist target runs a short sweep on a routed netlist with the kit's
# cell models, release 1.4's by default, for example
# make probe-reset-report-netlist PROBE_NETLIST=build/doubs_prp_1g1_eco2/route/doubs_prp.v PROBE_NETLIST_PERIOD=0.909.
REPORT_PROBE_SWEEP    ?= tests/probe/reset_report_sweep.txt
REPORT_PROBE_DIR      ?= build/probe_report/$(PROBE_NAME)
REPORT_PROBE_REPORT   ?= $(REPORT_PROBE_DIR)/reset_report_probe.rpt
PROBE_NETLIST         ?= $(ECO3_BUILD_DIR)/route/$(DESIGN).v
PROBE_NETLIST_PERIOD  ?= 1.0
PROBE_NETLIST_SWEEP   ?= tests/probe/reset_report_netlist.txt
PROBE_NETLIST_NAME    ?= $(patsubst $(DESIGN)_%,%,$(notdir $(patsubst %/route/$(DESIGN).v,%,$(PROBE_NETLIST))))
PROBE_NETLIST_DIR     ?= build/probe_report/$(PROBE_NETLIST_NAME)_route_$(PROBE_NETLIST_PERIOD)
PROBE_NETLIST_REPORT  ?= $(PROBE_NETLIST_DIR)/reset_report_probe.rpt

.PHONY: probe-reset-report probe-reset-report-netlist

probe-reset-report: $(ECO_SRC)/design.json $(ECO2_SRC)/design.json $(GRADE_SRC)/design.json $(ECO3_SRC)/design.json \
                    $(ECO4_SRC)/design.json
	PROBE_SWEEP=$(REPORT_PROBE_SWEEP) \
	  sh tools/probe_reset_report.sh rtl $(PROBE_RTL) $(PROBE_PERIOD) $(REPORT_PROBE_DIR) $(REPORT_PROBE_REPORT)

probe-reset-report-netlist: $(ECO3_SRC)/design.json
	PROBE_SWEEP=$(PROBE_NETLIST_SWEEP) PROBE_MODELS=$(ECO3_SRC)/tb/models \
	  sh tools/probe_reset_report.sh netlist $(PROBE_NETLIST) $(PROBE_NETLIST_PERIOD) $(PROBE_NETLIST_DIR) \
	  $(PROBE_NETLIST_REPORT)

# BACK-PRESSURE PROBE
# Bursty res_tready within the result fabric's duty, and stretches beyond it
# with and without a return, with eight satellites and the loops on, with no
# reset and with resets of each domain inside the stretch, every report
# judged against a clean run of the same stop, for example
# make probe-backpressure PROBE_RTL=build/eco3/src/rtl PROBE_PERIOD=0.909.
# The netlist target runs a short subset on a routed netlist, for example
# make probe-backpressure-netlist PROBE_NETLIST=build/doubs_prp_eco4/route/doubs_prp.v PROBE_NETLIST_PERIOD=1.0.
BACKPRESSURE_SWEEP          ?= tests/probe/backpressure_sweep.txt
BACKPRESSURE_DIR            ?= build/probe_backpressure/$(PROBE_NAME)
BACKPRESSURE_REPORT         ?= $(BACKPRESSURE_DIR)/backpressure_probe.rpt
BACKPRESSURE_NETLIST_SWEEP  ?= tests/probe/backpressure_netlist.txt
BACKPRESSURE_NETLIST_DIR    ?= build/probe_backpressure/$(PROBE_NETLIST_NAME)_route_$(PROBE_NETLIST_PERIOD)
BACKPRESSURE_NETLIST_REPORT ?= $(BACKPRESSURE_NETLIST_DIR)/backpressure_probe.rpt
BACKPRESSURE_ENV             = PROBE_BENCH=tb/backpressure_probe_tb.sv PROBE_TOP=backpressure_probe_tb \
                               PROBE_SCRIPT=scripts/backpressure_probe.py

.PHONY: probe-backpressure probe-backpressure-netlist

probe-backpressure: $(ECO_SRC)/design.json $(ECO2_SRC)/design.json $(GRADE_SRC)/design.json $(ECO3_SRC)/design.json \
                    $(ECO4_SRC)/design.json
	PROBE_SWEEP=$(BACKPRESSURE_SWEEP) $(BACKPRESSURE_ENV) \
	  sh tools/probe_reset_report.sh rtl $(PROBE_RTL) $(PROBE_PERIOD) $(BACKPRESSURE_DIR) $(BACKPRESSURE_REPORT)

probe-backpressure-netlist: $(ECO3_SRC)/design.json
	PROBE_SWEEP=$(BACKPRESSURE_NETLIST_SWEEP) PROBE_MODELS=$(ECO3_SRC)/tb/models $(BACKPRESSURE_ENV) \
	  sh tools/probe_reset_report.sh netlist $(PROBE_NETLIST) $(PROBE_NETLIST_PERIOD) $(BACKPRESSURE_NETLIST_DIR) \
	  $(BACKPRESSURE_NETLIST_REPORT)

# HELD-SLOT BENCH
# Resets of each domain at every div4 offset and core phase of the gap
# between the two symbols of an occasion after CONTROL stop, when the
# occasion's slots are held in the banks and nothing else is busy (the reset
# and report probe's late_two setting at its stop 2200, with the window of
# each period), and over the whole tail of an occasion of two symbols under
# sustained back-pressure. The witness report after each point must carry the
# reset flag. Releases 1.4 and 1.5 fail it, which stays as a listed miss; for
# example make probe-reset-held HELD_RTL=build/1g1_eco/src/rtl HELD_PERIOD=0.909.
# The netlist target runs the same settings with coarser steps on a routed
# netlist, for example
# make probe-reset-held-netlist PROBE_NETLIST=build/doubs_prp_1g1_eco2/route/doubs_prp.v PROBE_NETLIST_PERIOD=0.909.
# Release 1.7 ends the block with the occasion in progress, so its gap
# settings stop later, at sample 3400: take HELD_SWEEP=tests/probe/reset_held_sweep_1_7.txt
# and HELD_NETLIST_SWEEP=tests/probe/reset_held_netlist_1_7.txt for it.
HELD_RTL           ?= $(GECO_SRC)/rtl
HELD_PERIOD        ?= 0.909
HELD_SWEEP         ?= tests/probe/reset_held_sweep.txt
HELD_DIR           ?= build/probe_held/$(notdir $(patsubst %/src/rtl,%,$(HELD_RTL)))_$(HELD_PERIOD)
HELD_NETLIST_SWEEP ?= tests/probe/reset_held_netlist.txt
HELD_NETLIST_DIR   ?= build/probe_held/$(PROBE_NETLIST_NAME)_route_$(PROBE_NETLIST_PERIOD)

.PHONY: probe-reset-held probe-reset-held-netlist

probe-reset-held: $(ECO3_SRC)/design.json $(GECO_DESIGN) $(ECO4_SRC)/design.json
	HELD_SWEEP=$(HELD_SWEEP) sh tools/probe_reset_held.sh rtl $(HELD_RTL) $(HELD_PERIOD) $(HELD_DIR)

probe-reset-held-netlist: $(ECO3_SRC)/design.json
	HELD_SWEEP=$(HELD_NETLIST_SWEEP) PROBE_MODELS=$(ECO3_SRC)/tb/models \
	  sh tools/probe_reset_held.sh netlist $(PROBE_NETLIST) $(PROBE_NETLIST_PERIOD) $(HELD_NETLIST_DIR)

# OCCASION-COUNT PROBE
# Control mutant 90 of release 1.6 (slot 7's occasion count falls back on
# the edge after each increment) against the sources: resets of each domain
# around the end of the loops' update of an occasion that ends no report
# period, on both copies; it lists the points whose witness flags differ.
# The bench reads the block's internals, so it stays a probe.
COUNT_RTL    ?= $(ECO4_SRC)/rtl
COUNT_PERIOD ?= 1.0
COUNT_DIR    ?= build/probe_count/$(notdir $(patsubst %/src/rtl,%,$(COUNT_RTL)))_$(COUNT_PERIOD)

.PHONY: probe-reset-count

probe-reset-count: $(ECO4_SRC)/design.json
	sh tools/probe_reset_count.sh $(COUNT_RTL) $(COUNT_PERIOD) $(COUNT_DIR)
