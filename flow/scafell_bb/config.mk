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
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM)/gds/$(name).gds)

# corners, the partition by its placed views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_slow_1p08V_125C.lib) $(BAND_ABSTRACT)/bb_band_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM)/lib/$(name)_fast_1p32V_m55C.lib) $(BAND_ABSTRACT)/bb_band_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 3700 1850
export CORE_AREA = 7.68 7.56 3692.16 1842.12
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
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
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/report_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/write_placed.tcl

# run
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
# hold into the SRAM pins needs margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1
