# Doubs-PRP build: vectors, bench, layout flow and sign-off.

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
LAGS         ?= 32
PYTHON       ?= python3
CONFIG       := signoff/doubs_prp.toml

.PHONY: all vectors model-test bench mutants early ci signoff clean picture readme-picture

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
ci: model-test bench mutants place check-floorplan equivalence early

clean: flow-clean
	rm -rf build/signoff

# OWN CHECKS
# Scan shift through every chain of the placed netlist; the four-state
# power-up run and the clock sequence (scan exit, divider, idle stop and
# restart), each on the RTL and on the placed netlist.
SIM_DIR        ?= $(BUILD_DIR)/sim
PLACED_NETLIST := $(RESULTS_DIR)/3_place.v
SCAN_REPORT    := $(REPORTS_DIR)/scan_chains.rpt
SIM_SEED       ?= 1
export SIM_SEED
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

# LAYOUT PICTURE
# The routed layout; PICTURE_DEF and PICTURE_NAME pick another stage.
PICTURE_DEF  ?= $(ROUTE_DIR)/$(DESIGN).def
PICTURE_NAME ?= route
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 \
	PICTURE_FILE=$(realpath $(REPORTS_DIR))/$(PICTURE_NAME).png \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1

# Small copy of the picture for the README (generated; committed)
readme-picture: picture
	convert $(REPORTS_DIR)/$(PICTURE_NAME).png -resize 640x doc/images/doubs_prp_layout.png
