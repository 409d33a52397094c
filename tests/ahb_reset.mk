# ----------------------------------------------------------------------
# ahb_reset.mk
# Unit test of the AHB slave around both resets
# ----------------------------------------------------------------------

AHB_RESET_OUT    ?= build/checks/ahb_reset
AHB_RESET_RTL    ?= rtl
AHB_RESET_DEFINE ?=
AHB_RESET_ROUNDS ?= 200
AHB_RESET_SEED   ?= 1
AHB_RESET_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: ahb_reset

# Give AHB_RESET_RTL= a folder holding another rtl/ to run the test on it
# (AHB_RESET_DEFINE=-DFROZEN_RTL for the ports before the reset rework).
ahb_reset:
	rm -rf $(AHB_RESET_OUT)
	mkdir -p $(AHB_RESET_OUT)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $(AHB_RESET_DEFINE) -s ahb_reset_tb \
	  -o $(AHB_RESET_OUT)/ahb_reset.vvp tests/ahb_reset/ahb_reset_tb.sv \
	  $(addprefix $(AHB_RESET_RTL)/,ahb_slave.sv reg_bridge.sv reg_file.sv hs_sync.sv \
	    hs_reset_sync.sv hs_clock_gate.sv) \
	  $(AHB_RESET_CELLS)/primitives.v $(AHB_RESET_CELLS)/sky130_fd_sc_hd.v
	timeout 60 vvp -n $(AHB_RESET_OUT)/ahb_reset.vvp +rounds=$(AHB_RESET_ROUNDS) \
	  +seed=$(AHB_RESET_SEED) | tee $(AHB_RESET_OUT)/run.log
	test "$$(grep -c -E '^ahb_reset_tb: (PASS|FAIL)$$' $(AHB_RESET_OUT)/run.log)" = 1
	grep -q '^ahb_reset_tb: PASS$$' $(AHB_RESET_OUT)/run.log
