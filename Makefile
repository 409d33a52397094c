# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets for hunter_sync
# ----------------------------------------------------------------------

SHELL        := /bin/bash
NUM_CORES    ?= 8
SIGNOFF_CFG  := signoff/hunter_sync.toml
FLOW_BUILD   ?= $(CURDIR)/build/flow
SIGNOFF_OUT  := build/signoff

export FLOW_BUILD NUM_CORES

include flow/flow.mk

.PHONY: all ci bench mutants early model cases

all: detail_place

# ----------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------
model:
	python3 model/hunter_sync_model.py --selftest

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mutants

# ----------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CFG) --early $< --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci:
	$(MAKE) model
	$(MAKE) mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) floorplan_check FLOW_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
