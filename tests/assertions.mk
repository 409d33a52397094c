# ----------------------------------------------------------------------
# assertions.mk
# Bench runs with the RTL assertions enabled
# ----------------------------------------------------------------------

ASSERT_OUT         ?= build/checks/assertions
ASSERT_RTL         ?= .
ASSERT_THREADS     ?= 3
ASSERT_RUN_SECONDS ?= 120

.PHONY: assertions

# Give ASSERT_RTL= a folder holding a copy of rtl/ to check that copy
assertions:
	ASSERT_THREADS=$(ASSERT_THREADS) ASSERT_RUN_SECONDS=$(ASSERT_RUN_SECONDS) \
	  tests/assertions/run_assertions.sh $(ASSERT_OUT) $(ASSERT_RTL)

# ----------------------------------------------------------------------
# Update-latency checks against one-cycle delay mutants
# ----------------------------------------------------------------------
LATENCY_OUT  ?= build/checks/latency_mutants
LATENCY_JOBS ?= 4

.PHONY: latency_mutants

latency_mutants:
	python3 tests/assertions/latency_mutants.py $(LATENCY_OUT) --jobs $(LATENCY_JOBS)
