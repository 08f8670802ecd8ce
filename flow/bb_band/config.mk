export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bb_band
export DESIGN_NICKNAME = bb_band

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/bb_band/synth/bb_band.v
export SDC_FILE ?= $(PROJECT_ROOT)/sdc/bb_band.sdc
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM)/gds/$(name).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 1384 1022
export CORE_AREA = 7.68 7.56 1376.16 1013.04
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins_bb_band.tcl

# macros
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_bb_band.tcl

# power grid
export PDN_TCL = $(SCRIPTS)/pdn_bb_band.tcl

# placement
# the cells fill 42% of the free rows and timing-driven placement adds about
# 4%, so the target lies well above that
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_bb_band.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/write_placed.tcl

# scan chains by clock, on scan_in and scan_out from bit 0
export SCAN_CHAINS = clk_core clk_core clk_core clk_smp
export SCAN_FIRST_PORT = 0

# clock tree
# the fanout limit of 8 binds the leaves, and the skew bound keeps the
# tree builder from spending skew on timing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 160 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(SCRIPTS)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_bb_band.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_done.tcl
# decap before detailed routing, ten times the capacitance of the clock
# trees, spread by the dynamic power of the cells
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS)/decap.tcl
export DECAP_RATIO = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/final_report_done.tcl

# run
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
# the estimate at global routing reads hold at the fast corner up to
# 0.082 ns over sign-off, at the SRAM pins, and the partition is not
# repaired after routing
export HOLD_SLACK_MARGIN = 0.09
