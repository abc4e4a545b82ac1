SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := dclf
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
PYTHON ?= python3
FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all check model-check cases-check rom-check bench mutants ci ci-function ci-early signoff clean

all: check

# model and generated files
model-check:
	$(PYTHON) model/check_model.py

cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

rom-check:
	mkdir -p $(BUILD)
	$(PYTHON) model/cosines.py $(BUILD)/llf_cosine_rom.sv
	diff -q rtl/llf_cosine_rom.sv $(BUILD)/llf_cosine_rom.sv

check: model-check cases-check rom-check

# sign-off command, by groups
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(THREADS)

# continuous integration: function checks, the flow through placement, early
# sign-off of the placed database, and the project's own placement checks,
# side by side where they are independent
ci:
	scripts/ci.sh $(THREADS)

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

ci-early: flow-place
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff/early -j $(THREADS)

# every stage from a clean checkout to GDS, the whole sign-off run, the
# hand-off views with their checks, and the project's own checks of what the
# command does not measure
# The views are built beside the sign-off run. The own checks run even when
# the sign-off run fails, and the target fails if any part does.
SIGNOFF_JOBS ?= 6

signoff: flow backend
	status=0; mkdir -p $(BUILD)/logs; \
	$(MAKE) -k views check-views > $(BUILD)/logs/views_all.log 2>&1 & views=$$!; \
	signoff run $(CONFIG) --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) || status=1; \
	if wait $$views; then echo "views: built and checked, see $(BUILD)/logs/views_all.log"; \
	else tail -30 $(BUILD)/logs/views_all.log; echo "views: failed, see $(BUILD)/logs/views_all.log"; status=1; fi; \
	$(MAKE) -k check-floorplan check-final scan-shift-sim PLACED_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) -k four-state-sim four-state-netlist loop-slack || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/trial.mk
-include flow/hold.mk
-include flow/clock_power.mk
-include tests/faults/faults.mk
-include tests/faults/scan_description.mk

clean:
	rm -rf $(BUILD) build/signoff
