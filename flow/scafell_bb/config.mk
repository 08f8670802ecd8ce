export PLATFORM = ihp-sg13g2
export DESIGN_NAME = scafell_bb
export DESIGN_NICKNAME = scafell_bb

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist
BAND_ABSTRACT ?= $(PROJECT_ROOT)/build/bb_band/abstract

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/scafell_bb/synth/scafell_bb.v
export SDC_FILE ?= $(PROJECT_ROOT)/sdc/scafell_bb.sdc
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM)/lef/$(name).lef) $(BAND_ABSTRACT)/bb_band.lef
BAND_GDS ?= $(PROJECT_ROOT)/build/bb_band/final.gds
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM)/gds/$(name).gds) $(BAND_GDS)

# corners, the partition by its views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_slow_1p08V_125C.lib) $(BAND_ABSTRACT)/bb_band_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_fast_1p32V_m55C.lib) $(BAND_ABSTRACT)/bb_band_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 4328 2164
export CORE_AREA = 7.68 7.56 4320.00 2154.60
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# the revision ties go under dont_touch before the floorplan's tie repair
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/revision_ties_scafell_bb.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins_scafell_bb.tcl

# macros
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_scafell_bb.tcl

# power grid
export PDN_TCL = $(SCRIPTS)/pdn_scafell_bb.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_scafell_bb.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/write_placed.tcl

# scan chains by clock, on scan_in and scan_out from bit 16
export SCAN_CHAINS = clk_core clk_core clk_smp hclk
export SCAN_FIRST_PORT = 16

# clock tree
# clk_core runs on a hand-placed trunk to the centre and four matched
# branches to the partitions, so the tree builder makes only the trees of
# the top's own clk_core registers, clk_smp and hclk
export PRE_CTS_TCL = $(SCRIPTS)/clock_trunk_scafell_bb.tcl
# the tap of the top's own clk_core tree is delayed by a chain sized after the
# tree is built, against the partitions' clock windows that come with their views
export BAND_ABSTRACT
# the trees aim at 120 ps at their registers (TREE_SLEW_ARGS), where sign-off
# allows 150 ps at typical: aimed at the libraries' 84 ps, the clk_core tree's
# leaves came out as sg13g2_inv_8, whose input capacitance, six times that of
# a buf_4, made the levels above them switch twice the charge
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 160 -max_skew 0.15 $(TREE_SLEW_ARGS) -clk_nets {clk_core_top clk_smp_mux hclk_mux}
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(SCRIPTS)/cts_scafell_bb.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_scafell_bb.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_repair_scafell_bb.tcl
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
# the repair after detailed routing sees sign-off's parasitics, so these
# margins only keep its work small; they cover 99 of 100 endpoints and pins,
# where the estimate at global routing reads hold up to 0.034 ns over
# sign-off's at the fast corner and sign-off reads slew up to 1.43 times the
# estimate's at the slow one
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 30
