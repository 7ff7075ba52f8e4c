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

# LAYOUT PICTURE
PICTURE_STAGE ?= 3_place
picture: $(RESULTS_DIR)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 \
	PICTURE_FILE=$(realpath $(REPORTS_DIR))/$(PICTURE_STAGE).png \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1

# Small copy of the picture for the README (generated; committed)
readme-picture: picture
	convert $(REPORTS_DIR)/$(PICTURE_STAGE).png -resize 640x doc/images/doubs_prp_place.png
