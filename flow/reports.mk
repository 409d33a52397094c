# ----------------------------------------------------------------------
# reports.mk
# Cell-list, utilization, clock-gating and idle-power reports
# ----------------------------------------------------------------------

REPORTS_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPORTS_ROOT   := $(abspath $(REPORTS_MK_DIR)/..)
FLOW_BUILD     ?= $(REPORTS_ROOT)/build/flow
REPORTS_DIR    ?= $(REPORTS_ROOT)/build/reports
REPORT_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/hunter_sync/base
REPORT_PYTHON  ?= python3
REPORT_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit
REPORT_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
REPORT_SRAM    := sky130_sram_2kbyte_1rw1r_32x512_8

REPORT_LEFS    ?= $(REPORT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(REPORT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
                  $(FLOW_BUILD)/views/$(REPORT_SRAM).lef

# Latest database of the flow, from the final one back to global placement
REPORT_LATEST   = $(firstword $(wildcard $(addprefix $(REPORT_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))

.PHONY: cell_list utilization gated_flops idle_power

# ----------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------
CELL_LIST_DESIGN  ?= $(firstword $(REPORT_LATEST) $(wildcard $(REPORT_RESULTS)/1_2_yosys.v))
CELL_LIST_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

cell_list:
	@test -n "$(CELL_LIST_DESIGN)" || { echo "FAIL  cell_list: no database or netlist in $(REPORT_RESULTS)"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	CELL_LIST_DESIGN=$(CELL_LIST_DESIGN) CELL_LIST_LIBERTY=$(CELL_LIST_LIBERTY) \
	  CELL_LIST_REPORT=$(REPORTS_DIR)/cell_list.rpt CELL_LIST_PYTHON=$(REPORT_PYTHON) CELL_LIST_LEFS="$(REPORT_LEFS)" \
	  $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/cell_list.tcl > $(REPORTS_DIR)/cell_list.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(REPORTS_DIR)/cell_list.log || { tail -5 $(REPORTS_DIR)/cell_list.log; \
	  echo "FAIL  cell_list: no verdict, see $(REPORTS_DIR)/cell_list.log"; exit 1; }; exit $$status

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
UTIL_SYNTH     ?= $(firstword $(wildcard $(REPORT_RESULTS)/1_synth.odb $(REPORT_RESULTS)/1_2_yosys.v))
UTIL_FLOORPLAN ?= $(wildcard $(REPORT_RESULTS)/2_floorplan.odb)
UTIL_PLACED    ?= $(REPORT_LATEST)

utilization:
	@test -n "$(UTIL_SYNTH)" -a -n "$(UTIL_FLOORPLAN)" -a -n "$(UTIL_PLACED)" || { \
	  echo "FAIL  utilization: synthesized netlist, floorplan or placed database missing in $(REPORT_RESULTS)"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	UTIL_SYNTH=$(UTIL_SYNTH) UTIL_FLOORPLAN=$(UTIL_FLOORPLAN) UTIL_PLACED=$(UTIL_PLACED) UTIL_LEFS="$(REPORT_LEFS)" \
	  UTIL_REPORT=$(REPORTS_DIR)/utilization.rpt \
	  $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/utilization.tcl > $(REPORTS_DIR)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(REPORTS_DIR)/utilization.log || { tail -5 $(REPORTS_DIR)/utilization.log; \
	  echo "FAIL  utilization: no verdict, see $(REPORTS_DIR)/utilization.log"; exit 1; }; exit $$status

# ----------------------------------------------------------------------
# Clock-gated flops
# ----------------------------------------------------------------------
GATED_ODB ?= $(REPORT_LATEST)

gated_flops:
	@test -n "$(GATED_ODB)" || { echo "FAIL  gated_flops: no placed database in $(REPORT_RESULTS)"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	GATED_ODB=$(GATED_ODB) GATED_REPORT=$(REPORTS_DIR)/gated_flops.rpt \
	  $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/gated_flops.tcl > $(REPORTS_DIR)/gated_flops.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(REPORTS_DIR)/gated_flops.log || { tail -5 $(REPORTS_DIR)/gated_flops.log; \
	  echo "FAIL  gated_flops: no verdict, see $(REPORTS_DIR)/gated_flops.log"; exit 1; }; exit $$status

# ----------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------
# The routed SPEF is read with the final database only.
POWER_ODB  ?= $(REPORT_LATEST)
POWER_SPEF ?= $(if $(filter %/6_final.odb,$(POWER_ODB)),$(wildcard $(REPORT_RESULTS)/6_final.spef))
POWER_BENCH ?=
POWER_NETLIST ?= $(REPORT_RESULTS)/1_2_yosys.v

# The clock-tree share and the ungated flops follow the ratio in their own
# report. A breakdown that cannot be made fails the target but leaves the
# ratio's verdict as it is.
idle_power:
	@test -n "$(POWER_ODB)" || { echo "FAIL  idle_power: no placed database in $(REPORT_RESULTS)"; exit 1; }
	@test -z "$(filter %/6_final.odb,$(POWER_ODB))" -o -n "$(POWER_SPEF)" || { \
	  echo "FAIL  idle_power: $(POWER_ODB) has no routed SPEF beside it"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	cd $(REPORTS_ROOT) && POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(REPORTS_DIR)/idle_power \
	  POWER_BENCH="$(POWER_BENCH)" SRAM_LIB=$(FLOW_BUILD)/views/$(REPORT_SRAM)_TT_1p8V_25C.lib PYTHON=$(REPORT_PYTHON) \
	  tests/power/idle_power.sh > $(REPORTS_DIR)/idle_power.log 2>&1; \
	  status=$$?; cp $(REPORTS_DIR)/idle_power/idle_power.rpt $(REPORTS_DIR)/idle_power.rpt 2>/dev/null; \
	  tail -n 12 $(REPORTS_DIR)/idle_power.log; \
	  grep -qE '^(PASS|FAIL)  idle_power' $(REPORTS_DIR)/idle_power.log || { \
	  echo "FAIL  idle_power: no verdict, see $(REPORTS_DIR)/idle_power.log"; exit 1; }; \
	GATED_ODB=$(POWER_ODB) GATED_REPORT=$(REPORTS_DIR)/idle_power/gated_flops.rpt \
	  GATED_LIST=$(REPORTS_DIR)/idle_power/ungated_flops.tsv \
	  $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/gated_flops.tcl > $(REPORTS_DIR)/idle_power/gated_flops.log 2>&1; \
	$(REPORT_PYTHON) $(REPORTS_ROOT)/tests/power/power_breakdown.py --power $(REPORTS_DIR)/idle_power/power_full \
	  --idle-power $(REPORTS_DIR)/idle_power/power_idle --gated $(REPORTS_DIR)/idle_power/gated_flops.rpt \
	  --ungated $(REPORTS_DIR)/idle_power/ungated_flops.tsv --netlist $(POWER_NETLIST) \
	  --reasons $(REPORTS_ROOT)/tests/power/ungated_flops.tsv --output $(REPORTS_DIR)/idle_power_breakdown.rpt \
	  > $(REPORTS_DIR)/idle_power_breakdown.log 2>&1 || status=1; \
	  grep -E '^(KEY|FAIL) ' $(REPORTS_DIR)/idle_power_breakdown.log || { tail -n 5 $(REPORTS_DIR)/idle_power_breakdown.log; \
	  echo "FAIL  idle_power: breakdown stopped, see $(REPORTS_DIR)/idle_power_breakdown.log"; status=1; }; \
	  exit $$status

# ----------------------------------------------------------------------
# SRAM pin slacks at ss and ff, one corner a session
# ----------------------------------------------------------------------
# Sign-off's own extraction of each corner where it exists, else the
# flow's single extraction of the final database
SRAM_SLACK_PARASITICS ?= $(REPORTS_ROOT)/build/signoff/hunter_sync/parasitics

.PHONY: sram_slack
sram_slack:
	mkdir -p $(REPORTS_DIR)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  spef=$(SRAM_SLACK_PARASITICS)/$$corner.spef; \
	  [ -s $$spef ] || spef=$(REPORT_RESULTS)/6_final.spef; \
	  SRAM_SLACK_CORNER=$$corner SRAM_SLACK_SPEF=$$spef SRAM_SLACK_ODB=$(REPORT_RESULTS)/6_final.odb \
	    SRAM_SLACK_CELL_LIBS=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	    SRAM_SLACK_SRAM_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(REPORT_SRAM)_TT_1p8V_25C.lib \
	    SRAM_SLACK_SDC=$(REPORTS_ROOT)/constraints/hunter_sync_func.sdc \
	    SRAM_SLACK_REPORT=$(REPORTS_DIR)/sram_slack_$$corner.rpt \
	    $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/sram_slack.tcl > $(REPORTS_DIR)/sram_slack_$$corner.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/sram_slack_$$corner.log; exit 1; }; \
	  cat $(REPORTS_DIR)/sram_slack_$$corner.rpt; \
	done

# ----------------------------------------------------------------------
# SRAM margins, setup at ss and hold at ff
# ----------------------------------------------------------------------
# Sign-off's extraction of each corner (maximum RC at ss, minimum at ff)
# where it exists, else the flow's single extraction of the final database
SRAM_MARGIN_ODB        ?= $(REPORT_RESULTS)/6_final.odb
SRAM_MARGIN_SRAM_LIB   ?= $(FLOW_BUILD)/views/$(REPORT_SRAM)_TT_1p8V_25C.lib
SRAM_MARGIN_SETUP      ?= ss_100C_1v60
SRAM_MARGIN_HOLD       ?= ff_n40C_1v95
SRAM_MARGIN_SIGNOFF    ?= $(REPORTS_ROOT)/build/signoff/hunter_sync/parasitics
SRAM_MARGIN_SETUP_SPEF ?= $(firstword $(wildcard $(SRAM_MARGIN_SIGNOFF)/$(SRAM_MARGIN_SETUP).spef) $(REPORT_RESULTS)/6_final.spef)
SRAM_MARGIN_HOLD_SPEF  ?= $(firstword $(wildcard $(SRAM_MARGIN_SIGNOFF)/$(SRAM_MARGIN_HOLD).spef) $(REPORT_RESULTS)/6_final.spef)
SRAM_MARGIN_MIN_SLACK  ?= 0.0

.PHONY: sram_margin
sram_margin:
	@for file in $(SRAM_MARGIN_ODB) $(SRAM_MARGIN_SRAM_LIB) $(SRAM_MARGIN_SETUP_SPEF) $(SRAM_MARGIN_HOLD_SPEF); do \
	  test -s $$file || { echo "FAIL  sram_margin: missing $$file"; exit 1; }; done
	mkdir -p $(REPORTS_DIR)
	@pids=; for entry in $(SRAM_MARGIN_SETUP):max:$(SRAM_MARGIN_SETUP_SPEF) $(SRAM_MARGIN_HOLD):min:$(SRAM_MARGIN_HOLD_SPEF); do \
	  IFS=: read -r corner side spef <<< "$$entry"; \
	  rm -f $(REPORTS_DIR)/sram_margin_$$corner.txt; \
	  SRAM_MARGIN_CORNER=$$corner SRAM_MARGIN_SIDE=$$side SRAM_MARGIN_ODB=$(SRAM_MARGIN_ODB) SRAM_MARGIN_SPEF=$$spef \
	    SRAM_MARGIN_SDC=$(REPORTS_ROOT)/constraints/hunter_sync_func.sdc \
	    SRAM_MARGIN_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    SRAM_MARGIN_SRAM_LIB=$(SRAM_MARGIN_SRAM_LIB) SRAM_MARGIN_PATHS=$(REPORTS_DIR)/sram_margin_$$corner.txt \
	    $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/sram_margin.tcl > $(REPORTS_DIR)/sram_margin_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(SRAM_MARGIN_SETUP) $(SRAM_MARGIN_HOLD); do \
	  grep -q "^$(REPORTS_DIR)/sram_margin_$$corner.txt: " $(REPORTS_DIR)/sram_margin_$$corner.log || status=1; done; \
	[ $$status = 0 ] || { tail -n 3 $(REPORTS_DIR)/sram_margin_*.log; \
	  echo "FAIL  sram_margin: a timing session did not finish, see $(REPORTS_DIR)/sram_margin_*.log"; exit 1; }
	@$(REPORT_PYTHON) $(REPORTS_MK_DIR)/scripts/sram_margin.py --setup $(REPORTS_DIR)/sram_margin_$(SRAM_MARGIN_SETUP).txt \
	  --hold $(REPORTS_DIR)/sram_margin_$(SRAM_MARGIN_HOLD).txt --min-slack $(SRAM_MARGIN_MIN_SLACK) \
	  --output $(REPORTS_DIR)/sram_margin.rpt > $(REPORTS_DIR)/sram_margin.log 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/sram_margin.log; \
	  grep -qE '^(PASS|FAIL)  sram_margin' $(REPORTS_DIR)/sram_margin.log || { \
	  echo "FAIL  sram_margin: no verdict, see $(REPORTS_DIR)/sram_margin.log"; exit 1; }; exit $$status

# ----------------------------------------------------------------------
# Clock tree by role, with its power in both windows
# ----------------------------------------------------------------------
# Roles and arrivals at ss, power at tt from the SAIF that idle_power
# wrote for the same database. TREE_SAIF_DIR may name another build's
# power folder (TREE_GATE_ACTIVITY=1), for an estimate before routing.
TREE_ODB      ?= $(POWER_ODB)
TREE_SPEF     ?= $(if $(filter %/6_final.odb,$(TREE_ODB)),$(wildcard $(REPORT_RESULTS)/6_final.spef))
TREE_SAIF_DIR ?= $(REPORTS_DIR)/idle_power
TREE_GATE_ACTIVITY ?= 0
TREE_OUT      ?= $(REPORTS_DIR)/clock_tree
TREE_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: clock_tree_power
clock_tree_power:
	@for file in $(TREE_ODB) $(TREE_SAIF_DIR)/full.saif $(TREE_SAIF_DIR)/idle.saif $(FLOW_BUILD)/views/$(REPORT_SRAM)_TT_1p8V_25C.lib; do \
	  test -s $$file || { echo "FAIL  clock_tree_power: missing $$file"; exit 1; }; done
	rm -rf $(TREE_OUT) && mkdir -p $(TREE_OUT)
	ROLES_ODB=$(TREE_ODB) ROLES_SPEF=$(TREE_SPEF) ROLES_TSV=$(TREE_OUT)/roles.tsv ROLES_REPORT=$(TREE_OUT)/roles.rpt \
	  ROLES_SDC=$(REPORTS_ROOT)/constraints/hunter_sync_func.sdc ROLES_SETRC=$(REPORT_PLATFORM)/setRC.tcl \
	  ROLES_LIBERTY="$(TREE_CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_BUILD)/views/$(REPORT_SRAM)_TT_1p8V_25C.lib" \
	  $(REPORT_OPENROAD) $(REPORTS_MK_DIR)/scripts/clock_tree_roles.tcl > $(TREE_OUT)/roles.log 2>&1 \
	  || { tail -n 3 $(TREE_OUT)/roles.log; echo "FAIL  clock_tree_power: roles, see $(TREE_OUT)/roles.log"; exit 1; }
	@pids=; for window in full idle; do \
	  TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_SPEF) TREE_SAIF=$(TREE_SAIF_DIR)/$$window.saif TREE_SCOPE=TOP/hunter_sync_tb/dut \
	    TREE_SDC=$(REPORTS_ROOT)/constraints/hunter_sync_func.sdc TREE_ROLES=$(TREE_OUT)/roles.tsv \
	    TREE_OUTPUT=$(TREE_OUT)/power_$$window.tsv TREE_GATE_ACTIVITY=$(TREE_GATE_ACTIVITY) \
	    TREE_LIBERTY="$(TREE_CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLOW_BUILD)/views/$(REPORT_SRAM)_TT_1p8V_25C.lib" \
	    $(REPORT_OPENROAD) $(REPORTS_ROOT)/tests/power/tree_power.tcl > $(TREE_OUT)/power_$$window.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -n 3 $(TREE_OUT)/power_*.log; echo "FAIL  clock_tree_power: power, see $(TREE_OUT)"; exit 1; }
	$(REPORT_PYTHON) $(REPORTS_ROOT)/tests/power/tree_breakdown.py --roles $(TREE_OUT)/roles.tsv \
	  --roles-report $(TREE_OUT)/roles.rpt --full $(TREE_OUT)/power_full.tsv --idle $(TREE_OUT)/power_idle.tsv \
	  --output $(REPORTS_DIR)/clock_tree_power.rpt
