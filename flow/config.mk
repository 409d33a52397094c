# ----------------------------------------------------------------------
# config.mk
# ORFS settings for hunter_sync
# ----------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow_dev
DESIGN_JSON  ?= $(PROJECT_DIR)/design.json
VIEWS_DIR     = $(FLOW_BUILD)/views

SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
export DESIGN_NAME        = hunter_sync
export PLATFORM           = sky130hd
export VERILOG_FILES      = $(foreach file,$(shell jq -r '.files[] | select(test("\\.s?v$$"))' $(DESIGN_JSON)),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/hunter_sync_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12152

# ----------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS    = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS     = $(SRAM_DIR)/gds/$(SRAM).gds

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The platform appends its own list to this one. DONT_USE_LIST can name
# another file, so that a run with an empty file maps on the kit's own
# list (flow/scripts/cell_list_cost.sh).
DONT_USE_LIST            ?= $(VIEWS_DIR)/dont_use.txt
export DONT_USE_CELLS     = $(shell cat $(DONT_USE_LIST))
export ADDER_MAP_FILE    :=
export ABC_AREA           = 1
export SYNTH_ARGS         = -noabc -booth
export SYNTH_HIERARCHICAL = 0
# The RTL's largest inferred array (512 x 11 bits) maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from die_size.tcl through flow.mk.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/io_constraints.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/macro_check.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/scripts/post_tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/supply_check.tcl
export MACRO_PLACE_HALO    = 10 10

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The logic band is 13% full, so cells are spread to 40% at most: at 50%
# the register file's table and its read muxes overflowed global routing
# (runs/r08).
export PLACE_DENSITY       = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/post_gp_skip_io.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/tie_padding.tcl
export TNS_END_PERCENT     = 100
export HOLD_SLACK_MARGIN   = 0.1

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The stock repair after the tree would time the ideal clocks. The hook
# sources the SDC again with the tree built and then repairs.
# Ahead of the tree the SRAM port gates move beside their clock pins and
# every SRAM input gets its own driver (sram_pins.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export HS_SDC_FILE            = $(PROJECT_DIR)/constraints/hunter_sync_flow.sdc

# The tree builder's dummy loads (641 cells in r23, up to clkbuf_16)
# balance capacitance that the later cuts change anyway, and they switch
# with their branch.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# A clkbuf_16 or buf_12 stage drives 600 um of clock wire at ss well
# inside the slew limit, and each cut costs a stage of about 0.25 ns.
# Cut every 250 um, r23's tree held 237 cuts (3.09 mW at full load), and
# its registers saw 23.3 stages on average. Wires that end on register
# clock pins stay within HS_LEAF_WIRE_UM, since registers at the end of
# 600 um saw up to 159 ps at tt (runs/r24_tree_stage.rst).
export HS_CLOCK_WIRE_UM       = 600
export HS_LEAF_WIRE_UM        = 250
export HS_LEAF_SPAN_UM        = 300
export HS_PORT_SKEW_NS        = 0.25
export HS_PORT_EARLY_NS       = 0.4

# Balance buffers and port-register chains drive one clock input close
# by. A clkbuf_4 gives the delay of a clkbuf_16 there at a third of its
# input capacitance (22 stages: 5.460 against 5.280 ns at ss) and about
# a third of its power. In r23 the 62 balance buffers ahead of every
# gate took 1.14 of the 1.88 mW of idle power. Over 60 um of wire the
# clkbuf_4 is slower: with 150 um the front-end port registers came
# 1.44 ns late and the balance left them at +0.44 ns (runs/r24).
export HS_PAD_CELL            = sky130_fd_sc_hd__clkbuf_4
export HS_PAD_NET_UM          = 60

# Other tree buffers that drive six buffer or gate inputs at most over
# 400 um at most become clkbuf_8: on r23's placement 336 of them, and the
# tree's estimate fell from 3.998 to 3.487 mW at full load and from 0.683
# to 0.567 mW idle (runs/r24, r24k).
export HS_LIGHT_CELL          = sky130_fd_sc_hd__clkbuf_8
export HS_LIGHT_LOADS         = 6
export HS_LIGHT_NET_UM        = 400

# Leaf buffers that drive sixteen registers at most over 150 um at most
# become clkbuf_8, unless a register's clock slew at ss on estimates then
# exceeds 0.175 ns (about 115 ps at tt). On r23's placement 602 leaves,
# and the tree's estimate fell from 3.487 to 3.245 mW at full load and
# from 0.567 to 0.549 mW idle, with the worst clock-pin slew at tt
# unchanged at 126.8 ps (runs/r24, r24m).
export HS_LEAF_CELL           = sky130_fd_sc_hd__clkbuf_8
export HS_LEAF_REGS           = 16
export HS_LEAF_CELL_UM        = 150
export HS_LEAF_SLEW_NS        = 0.175

# Nets routed around an SRAM (macro_crossing.tcl). In r21 three of the
# four pins over 0.45 ns at ss sat on two such nets, whose paths through
# a channel ran 1,016 um (data) and 1,088 um (clock) by this script's
# measure. Other such nets of up to 1,119 um read less, so the data
# bound leaves room for weaker drivers.
export HS_CLOCK_CROSSING_UM   = 900
export HS_DATA_CROSSING_UM    = 600

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Antenna repair runs in the hook with a ratio margin, so the stock pass
# is left out.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MIN_CLK_ROUTING_LAYER  = met3
# Repair at global routing aims at 0.36 ns of slew and 15% below each
# capacitance limit (grt_setup.tcl). In r18 and r19, repaired to 0.4 ns
# and to the limits on global-route parasitics, 17 pins read 0.50 to
# 0.577 ns on sign-off's extraction (up to 44% more) and the SRAM output
# dout1[10] of g_col[4].u_ram_hi drove 28.79 fF against its 27.56 fF.
# At 0.32 ns, repair_design did not finish in the tree stage (r20) nor at
# global routing (r21, and r20's placement): the timing graph's
# incremental levelization recursed without end after 11,000 to 15,000
# drivers. 0.36 ns passed on the same database (runs/r21_release.rst).
export HS_GRT_MAX_SLEW_NS     = 0.36
export HS_GRT_CAP_MARGIN      = 15
export HS_GRT_MAX_WIRE_UM     = 500
# After the antenna repair, drivers of nets that read over
# HS_GRT_SIZE_SLEW_NS on the stage's own routes take the next larger
# drive of their family, one step a round (grt_slew_sizing.tcl). With
# 0.36 ns, on r31's 5_1_grt.odb four rounds resized 169, 18, 2 and 1
# cells, the pins over 0.36 ns at ss went from 1,370 to 301 (clock nets,
# and drivers already at their family's largest drive) and the flow's
# worst setup stayed at -0.35 ns. In r35, built that way, every logic
# pin over 0.42 ns at ss on sign-off's extraction had read 0.344 to
# 0.360 ns on the global routes, just under the repair's target (the
# worst, _082449_/Y, 0.349 against 0.4850 ns, 1.39 times), while no pin
# at 0.34 ns or less there read over 0.418 ns.
export HS_GRT_SIZE_SLEW_NS    = 0.34
export HS_GRT_SIZE_ROUNDS     = 4

# ----------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
