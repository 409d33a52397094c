# ----------------------------------------------------------------------
# checks.mk
# Scan, reset X and SDC exception reason checks
# ----------------------------------------------------------------------

FLOW_RESULTS   ?= build/flow/results/sky130hd/hunter_sync/base
FLOW_REPORTS   ?= build/flow/reports/sky130hd/hunter_sync/base

SCAN_NETLIST   ?= $(FLOW_RESULTS)/6_final.v
SCAN_REPORT    ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_THREADS   ?= 2
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: scan_shift scan_capture xcheck exception_reasons

# Give SCAN_REPORT= to shift a netlist without its stitch report
scan_shift:
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/scan_shift.sh $(SCAN_NETLIST) build/checks/scan $(SCAN_REPORT)

# The stitch report is required here
scan_capture:
	tests/scan/scan_capture.sh $(SCAN_NETLIST) "$(SCAN_REPORT)" build/checks/scan_capture

xcheck:
	tests/xcheck/xcheck.sh $(XCHECK_NETLIST) build/checks/xcheck

exception_reasons:
	python3 tests/sdc/exception_reasons.py $(wildcard constraints/*.sdc)
