# ----------------------------------------------------------------------
# flow.mk
# ORFS stages through detailed placement
# ----------------------------------------------------------------------

FLOW_DIR       := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR    := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD     ?= $(PROJECT_DIR)/build/flow_dev
DESIGN_JSON    ?= $(PROJECT_DIR)/design.json
NUM_CORES      ?= 4

FLOW_HOME      ?= /opt/orfs/flow
FLOW_OPENROAD  ?= openroad
FLOW_PYTHON    ?= python3

FLOW_RESULTS   := $(FLOW_BUILD)/results/sky130hd/hunter_sync/base
FLOW_LOGS      := $(FLOW_BUILD)/logs/sky130hd/hunter_sync/base
FLOW_REPORTS   := $(FLOW_BUILD)/reports/sky130hd/hunter_sync/base
FLOW_VIEWS     := $(FLOW_BUILD)/views

SRAM_NAME      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

FLOW_RTL       = $(shell jq -r '.files[] | select(test("\\.s?v$$"))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SIZE_MK   := $(FLOW_BUILD)/floorplan_size.mk
FLOW_SIZE_RPT  := $(FLOW_REPORTS)/floorplan_size.rpt

# Run-time views: SRAM Liberty without the 0.04 ns limit, SRAM LEF with
# antenna gate area, and the withdrawn cells.
FLOW_SRAM_LIB  := $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOW_SRAM_LEF  := $(FLOW_VIEWS)/$(SRAM_NAME).lef
FLOW_DONT_USE  := $(FLOW_VIEWS)/dont_use.txt

# Every stage runs without a stack limit: in the tree stage of r20 the
# timing graph's incremental levelization recursed past the 8 MB default
# during repair_design and OpenROAD stopped with SIGSEGV (a call that
# faulted in StaLevelizeObserver::levelChangedBefore under
# Levelize::visit, read with gdb on a copy of the stage). Where the hard
# limit is lower, the stages run with the limit as it is.
FLOW_ORFS = ulimit -s unlimited 2>/dev/null || true; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) \
  FLOW_BUILD=$(FLOW_BUILD) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES) \
  LIB_FILES="$(CELL_LIB_KIT)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLOW_SRAM_LIB)" \
  DIE_AREA="$$(sed -n 's/^DIE_AREA *= *//p' $(FLOW_SIZE_MK) 2>/dev/null)" \
  CORE_AREA="$$(sed -n 's/^CORE_AREA *= *//p' $(FLOW_SIZE_MK) 2>/dev/null)"

FLOW_SCRIPTS   := $(FLOW_DIR)/scripts
FLOOR_SCRIPTS  := $(addprefix $(FLOW_SCRIPTS)/,floorplan_plan.tcl scan_replace.tcl macro_place.tcl \
                  macro_check.tcl clock_gate_place.tcl post_tapcell.tcl pdn.tcl supply_check.tcl)
PLACE_SCRIPTS  := $(addprefix $(FLOW_SCRIPTS)/,post_gp_skip_io.tcl scan_stitch.tcl netlist_trace.tcl io_constraints.tcl floorplan_plan.tcl)

.PHONY: macro_views synth floorplan place resize detail_place cts grt route final clock_eco eco floorplan_check flow_clean path_classes clock_report cells_by_unit

# ----------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------
macro_views: $(FLOW_SRAM_LIB) $(FLOW_SRAM_LEF) $(FLOW_DONT_USE)

$(FLOW_SRAM_LIB) $(FLOW_SRAM_LEF) &: $(FLOW_SCRIPTS)/macro_views.py
	$(FLOW_PYTHON) $< --out $(FLOW_VIEWS) \
	  --lib $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
	  --lef $(SRAM_KIT)/lef/$(SRAM_NAME).lef

$(FLOW_DONT_USE): $(FLOW_SCRIPTS)/dont_use.py
	mkdir -p $(FLOW_VIEWS)
	$(FLOW_PYTHON) $< $(CELL_LIB_KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(DESIGN_JSON) $(FLOW_RTL) $(FLOW_DIR)/config.mk \
    $(PROJECT_DIR)/constraints/hunter_sync_flow.sdc $(FLOW_SRAM_LIB) $(FLOW_SRAM_LEF) $(FLOW_DONT_USE)
	@test -n "$(FLOW_RTL)" || { echo "error: no RTL listed in $(DESIGN_JSON)"; exit 1; }
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) synth
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/constraint_check.tcl STAGE_ODB=1_synth.odb RUN_LOG_NAME_STEM=1_constraint_check

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
$(FLOW_SIZE_MK): $(FLOW_RESULTS)/1_synth.odb $(FLOW_SCRIPTS)/die_size.tcl $(FLOW_SCRIPTS)/floorplan_plan.tcl
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $@
	SYNTH_ODB=$< SIZE_MAKEFILE=$@ SIZE_REPORT=$(FLOW_SIZE_RPT) \
	  $(FLOW_OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/die_size.tcl > $(FLOW_LOGS)/2_0_die_size.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/2_0_die_size.log; exit $$status
	test -s $@

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_SIZE_MK) $(FLOOR_SCRIPTS)
	$(FLOW_ORFS) do-floorplan

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(FLOW_PLACE_ARGS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/constraint_check.tcl STAGE_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=3_3_constraint_check

resize: $(FLOW_RESULTS)/3_4_place_resized.odb

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized

detail_place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_SCRIPTS)/tie_padding.tcl
	$(FLOW_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
CTS_SCRIPTS    := $(addprefix $(FLOW_SCRIPTS)/,tie_padding.tcl cts_setup.tcl sram_pins.tcl floorplan_plan.tcl cts_repair.tcl clock_balance.tcl clock_report.tcl macro_crossing.tcl clock_pad_cells.tcl)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(PROJECT_DIR)/constraints/hunter_sync_flow.sdc
	$(FLOW_ORFS) do-cts

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
GRT_SCRIPTS    := $(addprefix $(FLOW_SCRIPTS)/,tie_padding.tcl grt_setup.tcl grt_antenna.tcl grt_slew_sizing.tcl macro_crossing.tcl)

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(FLOW_ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------
# Extraction, final database and GDS
# ----------------------------------------------------------------------
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds

# ----------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------
# One round against sign-off's extraction of the final layout. The round
# writes the fill stage's database again, and the flow's final report,
# SPEF and GDS follow from it. It is not part of make signoff, because
# its detailed route has not closed yet (192 shorts and spacing errors
# left on r18's database).
ECO_EXTRACT     := build/signoff/eco_extract
ECO_MAX_SLEW_NS ?= 0.47
ECO_HOLD_MARGIN ?= 0
ECO_CLOCK_WIRE_UM ?= 600

eco: $(FLOW_RESULTS)/6_eco.done

$(FLOW_RESULTS)/6_eco.done: $(FLOW_RESULTS)/6_final.gds $(FLOW_SCRIPTS)/eco.tcl
	signoff run $(SIGNOFF_CFG) --only parasitics --out $(ECO_EXTRACT)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF_SLOW=$(abspath $(ECO_EXTRACT))/parasitics/ss_100C_1v60.spef \
	  ECO_SPEF_FAST=$(abspath $(ECO_EXTRACT))/parasitics/ff_n40C_1v95.spef \
	  ECO_MAX_SLEW_NS=$(ECO_MAX_SLEW_NS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_WIRE_UM=$(ECO_CLOCK_WIRE_UM)
	$(FLOW_ORFS) do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------
# Clock stages on the routed database
# ----------------------------------------------------------------------
# Port registers more than CLOCK_ECO_EARLY_NS before the clk mean at ss,
# and register clock pins over CLOCK_ECO_SLEW_NS at tt, each read on
# sign-off's extraction of the final layout, get a clock stage of their
# own. The round writes the fill stage's database again, and the flow's
# final report, SPEF and GDS follow from it. With no target it leaves
# the database as it is. It is not part of make signoff: on a copy of
# r39's database its detailed route kept four shorts beside the new
# stages through two reroutes of their nets, and the tree stage now
# gives early port registers their stages and splits long leaves
# further (clock_balance.tcl).
CLOCK_ECO_EXTRACT  := build/signoff/clock_eco_extract
CLOCK_ECO_TARGETS  := $(FLOW_REPORTS)/clock_eco_targets.txt
CLOCK_ECO_EARLY_NS ?= 0.40
CLOCK_ECO_SLEW_NS  ?= 0.145
CLOCK_ECO_AIM_NS   ?= 0.25
CLOCK_ECO_STAGE_NS ?= 0.20

clock_eco: $(FLOW_RESULTS)/6_clock_eco.done

$(FLOW_RESULTS)/6_clock_eco.done: $(FLOW_RESULTS)/6_final.gds $(FLOW_SCRIPTS)/clock_eco.tcl \
    $(FLOW_SCRIPTS)/clock_eco_targets.tcl $(FLOW_SCRIPTS)/port_clock.tcl
	env -u FLOW_BUILD -u NUM_CORES -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  signoff run $(SIGNOFF_CFG) --only parasitics --out $(CLOCK_ECO_EXTRACT)
	rm -f $(CLOCK_ECO_TARGETS)
	for target in early:ss_100C_1v60 slew:tt_025C_1v80; do \
	  CLOCK_ECO_ROLE=$${target%%:*} CLOCK_ECO_CELL_LIB=$(CELL_LIB_KIT)/sky130_fd_sc_hd__$${target##*:}.lib \
	  CLOCK_ECO_SRAM_LIB=$(FLOW_SRAM_LIB) CLOCK_ECO_ODB=$(FLOW_RESULTS)/6_final.odb \
	  CLOCK_ECO_SPEF=$(abspath $(CLOCK_ECO_EXTRACT))/parasitics/$${target##*:}.spef \
	  CLOCK_ECO_SDC=$(PROJECT_DIR)/constraints/hunter_sync_func.sdc CLOCK_ECO_TARGETS=$(CLOCK_ECO_TARGETS) \
	  CLOCK_ECO_EARLY_NS=$(CLOCK_ECO_EARLY_NS) CLOCK_ECO_SLEW_NS=$(CLOCK_ECO_SLEW_NS) \
	  $(FLOW_OPENROAD) -no_init -threads 1 -exit $(FLOW_SCRIPTS)/clock_eco_targets.tcl \
	    > $(FLOW_LOGS)/6_0_clock_eco_$${target%%:*}.log 2>&1 || exit 1; \
	  tail -n 1 $(FLOW_LOGS)/6_0_clock_eco_$${target%%:*}.log; \
	done
	touch $(CLOCK_ECO_TARGETS)
	if [ -s $(CLOCK_ECO_TARGETS) ]; then \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_eco.tcl RUN_LOG_NAME_STEM=6_0_clock_eco \
	    CLOCK_ECO_TARGETS=$(CLOCK_ECO_TARGETS) CLOCK_ECO_AIM_NS=$(CLOCK_ECO_AIM_NS) \
	    CLOCK_ECO_STAGE_NS=$(CLOCK_ECO_STAGE_NS) && \
	  $(FLOW_ORFS) do-6_final.sdc do-6_report && \
	  $(FLOW_ORFS) do-gds; \
	fi
	touch $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Latest placed database, else the floorplan
FLOW_CHECK_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb))

floorplan_check:
	@test -n "$(FLOW_CHECK_ODB)" || { echo "FAIL: no floorplan or placed database in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(FLOW_REPORTS)
	CHECK_ODB=$(FLOW_CHECK_ODB) SIZE_REPORT=$(FLOW_SIZE_RPT) FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(FLOW_OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/check_floorplan.tcl > $(FLOW_REPORTS)/floorplan_check.rpt 2>&1; \
	  status=$$?; cat $(FLOW_REPORTS)/floorplan_check.rpt; exit $$status

flow_clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_SIZE_MK)

# ----------------------------------------------------------------------
# Worst paths by class on the placed design
# ----------------------------------------------------------------------
PATH_STAGE ?= 3_place.odb

path_classes: $(FLOW_SCRIPTS)/path_classes.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/path_classes.tcl STAGE_ODB=$(PATH_STAGE) RUN_LOG_NAME_STEM=$(basename $(PATH_STAGE))_path_classes

# ----------------------------------------------------------------------
# Clock tree figures on a database after the tree
# ----------------------------------------------------------------------
clock_report: $(FLOW_SCRIPTS)/stage_clock_report.tcl $(FLOW_SCRIPTS)/clock_report.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_clock_report.tcl STAGE_ODB=$(PATH_STAGE) RUN_LOG_NAME_STEM=$(basename $(PATH_STAGE))_clock_report

# ----------------------------------------------------------------------
# Placed cells and area by unit
# ----------------------------------------------------------------------
cells_by_unit: $(FLOW_SCRIPTS)/cells_by_unit.tcl
	mkdir -p $(FLOW_REPORTS)
	CELLS_ODB=$(FLOW_RESULTS)/$(PATH_STAGE) CELLS_REPORT=$(FLOW_REPORTS)/cells_by_unit_$(basename $(PATH_STAGE)).rpt \
	  $(FLOW_OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/cells_by_unit.tcl
