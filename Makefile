include tools/flow.mk
include tools/checks.mk
include scripts/checks.mk

BUILD ?= build
LEVELS ?= bb_band scafell_bb

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

sram_lef = $(foreach name,$(1),$(SRAM_DIR)/lef/$(name).lef)
sram_slow = $(foreach name,$(1),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
sram_fast = $(foreach name,$(1),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
sram_typ = $(foreach name,$(1),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

BAND_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BAND_RTL ?= $(call design_files,designs/bb_band.json)
TOP_RTL ?= $(call design_files,design.json)
SDC_HELPERS := /opt/signoff
BAND_SDC ?= sdc/bb_band.sdc
TOP_SDC ?= sdc/scafell_bb.sdc
BAND_SDC_ALL := $(BAND_SDC) $(wildcard $(BAND_SDC:.sdc=_functional.sdc))
TOP_SDC_ALL := $(TOP_SDC) $(wildcard $(TOP_SDC:.sdc=_functional.sdc))

BAND := $(abspath $(BUILD)/bb_band)
TOP := $(abspath $(BUILD)/scafell_bb)
BAND_RESULTS := $(BAND)/results/ihp-sg13g2/bb_band/base
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/scafell_bb/base
BAND_ABSTRACT := $(BAND)/abstract

.PHONY: all ci synth-bb_band floorplan-bb_band place-bb_band abstract-bb_band equiv-bb_band \
  cts-bb_band route-bb_band views-bb_band route-scafell_bb \
  synth-scafell_bb floorplan-scafell_bb place-scafell_bb check-floorplan check-floorplan-bb_band check-floorplan-scafell_bb

all: place-bb_band abstract-bb_band place-scafell_bb check-floorplan

ci: check-reset-edges place-bb_band abstract-bb_band synth-scafell_bb check-floorplan-bb_band equiv-bb_band
	scripts/ci_signoff.sh

# synthesis

synth-bb_band: $(BAND)/synth/bb_band.v

# each level is synthesized from a copy of its RTL, which the equivalence
# check reads too, so that both see the same text while the RTL is edited
BAND_RTL_COPY = $(addprefix $(BAND)/synth/rtl/,$(notdir $(BAND_RTL)))
TOP_RTL_COPY = $(addprefix $(TOP)/synth/rtl/,$(notdir $(TOP_RTL)))

$(BAND)/synth/bb_band.v: $(BAND_RTL) $(BAND_SDC_ALL) tools/synth.tcl
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(BAND_RTL) $(@D)/rtl/
	SYNTH_TOP=bb_band SYNTH_OUT_DIR=$(@D) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_STD_LIB=$(CELL_SLOW) SYNTH_MACRO_LIBS="$(call sram_slow,$(BAND_SRAMS))" \
	SYNTH_SDC=$(abspath $(BAND_SDC)) SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_RTL="$(BAND_RTL_COPY)" \
	$(call synthesize,bb_band,$(@D))
	cp $@ $(BAND)/synth.v
	cat $(@D)/cell_count.txt

synth-scafell_bb: abstract-bb_band $(TOP)/synth/scafell_bb.v

$(TOP)/synth/scafell_bb.v: $(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(BAND_ABSTRACT)/bb_band_slow.lib
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(TOP_RTL) $(@D)/rtl/
	SYNTH_TOP=scafell_bb SYNTH_OUT_DIR=$(@D) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_BLACKBOX=bb_band \
	SYNTH_STD_LIB=$(CELL_SLOW) SYNTH_MACRO_LIBS="$(call sram_slow,$(TOP_SRAMS)) $(BAND_ABSTRACT)/bb_band_slow.lib" \
	SYNTH_CLOCK_GATING=1 SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_RTL="$(TOP_RTL_COPY)" \
	$(call synthesize,scafell_bb,$(@D))
	cp $@ $(TOP)/synth.v
	cat $(@D)/cell_count.txt

# floorplan and placement of the partition

# the flow would synthesize again on every call, so the netlist is handed over
# here and the step before it is marked as old; the SDC is read where it lies,
# because it sources its neighbours
# the flow's stages do not follow config.mk or the hook scripts, so a changed
# setting or hook hands the netlist over again and the layout starts afresh
LAYOUT_SCRIPTS := $(filter-out $(addprefix flow/scripts/,abstract.tcl views.tcl check_floorplan.tcl picture.tcl picture_release.tcl write_netlist.tcl \
  handoff_netlist.tcl handoff_sdc.tcl extract.tcl), $(wildcard flow/scripts/*.tcl))
BAND_HOOKS := $(filter-out %_scafell_bb.tcl,$(LAYOUT_SCRIPTS))
TOP_HOOKS := $(filter-out %_bb_band.tcl,$(LAYOUT_SCRIPTS))

BAND_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bb_band/config.mk WORK_HOME=$(BAND) \
  SYNTH_NETLIST_FILES=$(BAND)/synth/bb_band.v SDC_FILE=$(abspath $(BAND_SDC)) \
  -o $(BAND_RESULTS)/1_1_yosys_canonicalize.rtlil

$(BAND_RESULTS)/1_2_yosys.v: $(BAND)/synth/bb_band.v flow/bb_band/config.mk $(BAND_HOOKS)
	mkdir -p $(@D)
	cp $(firstword $^) $@

$(BAND_RESULTS)/1_2_yosys.sdc: $(BAND_SDC_ALL)
	mkdir -p $(@D)
	echo "source $(abspath $(firstword $^))" > $@

floorplan-bb_band: $(BAND_RESULTS)/1_2_yosys.v $(BAND_RESULTS)/1_2_yosys.sdc
	$(BAND_FLOW) floorplan

place-bb_band: floorplan-bb_band
	$(BAND_FLOW) place
	grep -A1 -m1 "^worst slack" $(BAND)/reports/ihp-sg13g2/bb_band/base/3_placed_timing.rpt || \
	  head -3 $(BAND)/reports/ihp-sg13g2/bb_band/base/3_placed_timing.rpt

# views of the placed partition for the top, one session for each corner

BAND_VIEWS := $(BAND_ABSTRACT)/bb_band.lef $(foreach corner,slow typ fast,$(BAND_ABSTRACT)/bb_band_$(corner).lib)

abstract-bb_band: place-bb_band
	$(MAKE) --no-print-directory $(BAND_VIEWS)

band_view = ABSTRACT_DB=$(BAND_RESULTS)/3_place.odb ABSTRACT_SDC=$(abspath $(BAND_SDC)) ABSTRACT_OUT=$(BAND_ABSTRACT) \
  ABSTRACT_DESIGN=bb_band ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call run_router,flow/scripts/abstract.tcl,$(BAND_ABSTRACT)/$(1).log)

$(BAND_VIEWS) &: $(BAND_RESULTS)/3_place.odb flow/scripts/abstract.tcl
	mkdir -p $(BAND_ABSTRACT)
	$(call band_view,slow,$(CELL_SLOW) $(call sram_slow,$(BAND_SRAMS)))
	$(call band_view,typ,$(CELL_TYP) $(call sram_typ,$(BAND_SRAMS)))
	$(call band_view,fast,$(CELL_FAST) $(call sram_fast,$(BAND_SRAMS)))

# clock trees, routing and stream of the partition

BAND_REPORTS := $(BAND)/reports/ihp-sg13g2/bb_band/base

cts-bb_band: place-bb_band
	$(BAND_FLOW) cts
	head -3 $(BAND_REPORTS)/4_cts_timing.rpt

route-bb_band: cts-bb_band
	$(BAND_FLOW) route
	$(BAND_FLOW) finish
	$(MAKE) --no-print-directory $(BAND)/final.def $(BAND)/final.odb $(BAND)/final.gds
	head -3 $(BAND_REPORTS)/6_final_timing.rpt

$(BAND)/final.%: $(BAND_RESULTS)/6_final.%
	cp $< $@

# views of the routed partition, one session for each corner

BAND_ROUTED_VIEWS := $(BAND)/views
BAND_ROUTED_VIEW_FILES := $(BAND_ROUTED_VIEWS)/bb_band.lef \
  $(foreach corner,slow typ fast,$(BAND_ROUTED_VIEWS)/bb_band_$(corner).lib $(BAND_ROUTED_VIEWS)/bb_band_$(corner).clock)

views-bb_band: route-bb_band
	$(MAKE) --no-print-directory $(BAND_ROUTED_VIEW_FILES)

# each corner's view is timed on that corner's hand-off SPEF, the extraction that sign-off reads
band_routed_view = VIEW_DB=$(BAND_RESULTS)/6_final.odb VIEW_SPEF=$(BAND)/package/bb_band_$(1).spef \
  VIEW_SDC=$(abspath sdc/bb_band_func.sdc) VIEW_OUT=$(BAND_ROUTED_VIEWS) VIEW_DESIGN=bb_band VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  $(call run_router,flow/scripts/views.tcl,$(BAND_ROUTED_VIEWS)/$(1).log)

$(BAND_ROUTED_VIEW_FILES) &: $(BAND_RESULTS)/6_final.odb flow/scripts/views.tcl sdc/bb_band_func.sdc $(BAND_SDC_ALL) \
  $(foreach corner,slow typ fast,$(BAND)/package/bb_band_$(corner).spef)
	mkdir -p $(BAND_ROUTED_VIEWS)
	$(call band_routed_view,slow,$(CELL_SLOW) $(call sram_slow,$(BAND_SRAMS)))
	$(call band_routed_view,typ,$(CELL_TYP) $(call sram_typ,$(BAND_SRAMS)))
	$(call band_routed_view,fast,$(CELL_FAST) $(call sram_fast,$(BAND_SRAMS)))

# equivalence of the placed partition, scan_en held low

EQUIV := $(BAND)/equiv
BAND_EQUIV_LIBS := $(CELL_SLOW) $(call sram_slow,$(BAND_SRAMS))

equiv-bb_band: place-bb_band
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	WRITE_DB=$(BAND_RESULTS)/3_place.odb WRITE_NETLIST=$(EQUIV)/in/placed.v \
	$(call run_router,flow/scripts/write_netlist.tcl,$(EQUIV)/netlist.log)
	$(strip_ports) $(EQUIV)/in/placed.v $(EQUIV)/in/net.v scan_out
	$(call reference,bb_band,$(EQUIV)/in/ref.v,$(BAND_EQUIV_LIBS),$(BAND_RTL_COPY),scan_out) > $(EQUIV)/ref.log 2>&1
	cp -r $(BAND)/synth/stages $(EQUIV)/in/stages
	$(call prove_equal,$(EQUIV),bb_band,$(BAND_EQUIV_LIBS),clk_core clk_smp,scan_en: 0)

# floorplan and placement of the top

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/scafell_bb/config.mk WORK_HOME=$(TOP) \
  SYNTH_NETLIST_FILES=$(TOP)/synth/scafell_bb.v SDC_FILE=$(abspath $(TOP_SDC)) BAND_ABSTRACT=$(BAND_ABSTRACT) \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/synth/scafell_bb.v flow/scafell_bb/config.mk $(TOP_HOOKS)
	mkdir -p $(@D)
	cp $(firstword $^) $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC_ALL)
	mkdir -p $(@D)
	echo "source $(abspath $(firstword $^))" > $@

floorplan-scafell_bb: synth-scafell_bb $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

place-scafell_bb: floorplan-scafell_bb
	$(TOP_FLOW) place
	grep -A1 -m1 "^worst slack" $(TOP)/reports/ihp-sg13g2/scafell_bb/base/3_placed_timing.rpt || \
	  head -3 $(TOP)/reports/ihp-sg13g2/scafell_bb/base/3_placed_timing.rpt

# the top on the routed partition, from the floorplan to the stream, as a
# flow variant of its own beside the placed one

TOP_ROUTED_RESULTS := $(TOP)/results/ihp-sg13g2/scafell_bb/routed
TOP_REPORTS := $(TOP)/reports/ihp-sg13g2/scafell_bb/routed

TOP_ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/scafell_bb/config.mk WORK_HOME=$(TOP) FLOW_VARIANT=routed \
  SYNTH_NETLIST_FILES=$(TOP)/synth/scafell_bb.v SDC_FILE=$(abspath $(TOP_SDC)) \
  BAND_ABSTRACT=$(BAND_ROUTED_VIEWS) BAND_GDS=$(BAND)/final.gds \
  -o $(TOP_ROUTED_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_ROUTED_RESULTS)/1_2_yosys.v: $(TOP)/synth/scafell_bb.v flow/scafell_bb/config.mk $(TOP_HOOKS) \
  $(BAND_ROUTED_VIEWS)/bb_band.lef
	mkdir -p $(@D)
	cp $(firstword $^) $@

$(TOP_ROUTED_RESULTS)/1_2_yosys.sdc: $(TOP_SDC_ALL)
	mkdir -p $(@D)
	echo "source $(abspath $(firstword $^))" > $@

route-scafell_bb: views-bb_band synth-scafell_bb
	$(MAKE) --no-print-directory $(TOP_ROUTED_RESULTS)/1_2_yosys.v $(TOP_ROUTED_RESULTS)/1_2_yosys.sdc
	$(TOP_ROUTE_FLOW) finish
	$(MAKE) --no-print-directory $(TOP)/final.def $(TOP)/final.odb $(TOP)/final.gds
	head -3 $(TOP_REPORTS)/6_final_timing.rpt

$(TOP)/final.%: $(TOP_ROUTED_RESULTS)/6_final.%
	cp $< $@

# placement checks on both levels

CHECK_LEFS_bb_band := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(BAND_SRAMS))
CHECK_LEFS_scafell_bb := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(BAND_ABSTRACT)/bb_band.lef

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

define check_level
check-floorplan-$(1): place-$(1)
	CHECK_DESIGN=$(1) CHECK_DEF=$(abspath $(BUILD))/$(1)/placed.def CHECK_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	CHECK_LEFS="$(CHECK_LEFS_$(1))" $(ROUTER) flow/scripts/check_floorplan.tcl > $(abspath $(BUILD))/$(1)/check_floorplan.log 2>&1 ; \
	status=$$$$? ; grep "^ok\|^FAIL\|^note\|^check_floorplan\|ERROR" $(abspath $(BUILD))/$(1)/check_floorplan.log ; exit $$$$status
endef
$(foreach level,bb_band scafell_bb,$(eval $(call check_level,$(level))))

# layout pictures for the documents, drawn by the OpenROAD viewer without a display

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PIXELS=$(3) PICTURE_OUT=$(CURDIR)/$(4) \
  openroad -no_init -threads 2 -exit $(or $(5),flow/scripts/picture.tcl) > $(abspath $(BUILD))/picture.log 2>&1

.PHONY: pictures
pictures: place-scafell_bb
	$(call picture,$(TOP)/placed.def,$(CHECK_LEFS_scafell_bb),700,doc/images/scafell_bb_placed.png)
	$(call picture,$(BAND)/placed.def,$(CHECK_LEFS_bb_band),450,doc/images/bb_band_placed.png)

.PHONY: pictures-routed
pictures-routed:
	$(call picture,$(BAND)/final.def,$(CHECK_LEFS_bb_band),450,doc/images/bb_band_routed.png)
	$(call picture,$(TOP)/final.def,$(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef,700,doc/images/scafell_bb_routed.png)

# the routed top for the README: partitions, memories, supply straps, the clk_core trunk,
# the spare clusters and the revision pairs
RELEASE_PICTURE ?= doc/images/scafell_bb_release_1_3.png
.PHONY: picture-release
picture-release:
	$(call picture,$(TOP)/final.def,$(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef,900,$(RELEASE_PICTURE),flow/scripts/picture_release.tcl)

# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes

HANDOFF := $(abspath $(BUILD))/handoff
TOP_ROUTED_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_ROUTED_VIEWS)/scafell_bb.lef \
  $(foreach corner,slow typ fast,$(TOP_ROUTED_VIEWS)/scafell_bb_$(corner).lib)

top_routed_view = VIEW_DB=$(TOP_ROUTED_RESULTS)/6_final.odb VIEW_SPEF=$(TOP)/package/scafell_bb_$(1).spef \
  VIEW_SDC=$(abspath sdc/scafell_bb_func.sdc) VIEW_OUT=$(TOP_ROUTED_VIEWS) VIEW_DESIGN=scafell_bb VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  $(call run_router,flow/scripts/views.tcl,$(TOP_ROUTED_VIEWS)/$(1).log)

$(TOP_VIEW_FILES) &: $(TOP_ROUTED_RESULTS)/6_final.odb flow/scripts/views.tcl sdc/scafell_bb_func.sdc $(TOP_SDC_ALL) \
  $(foreach corner,slow typ fast,$(TOP)/package/scafell_bb_$(corner).spef)
	mkdir -p $(TOP_ROUTED_VIEWS)
	$(call top_routed_view,slow,$(CELL_SLOW) $(call sram_slow,$(TOP_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band_slow.lib)
	$(call top_routed_view,typ,$(CELL_TYP) $(call sram_typ,$(TOP_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band_typ.lib)
	$(call top_routed_view,fast,$(CELL_FAST) $(call sram_fast,$(TOP_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band_fast.lib)

# hand-off package: netlists without and with the physical cells, SPEF of each corner
# from one extraction, and constraints that stand alone, with the port delays as numbers

HANDOFF_CORNERS := slow typ fast
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the extraction runs on the open tool, as sign-off's does, from the same DEF and LEFs
EXTRACT := openroad -no_splash -no_init -threads 2 -exit

cell_lib_slow := $(CELL_SLOW)
cell_lib_typ := $(CELL_TYP)
cell_lib_fast := $(CELL_FAST)
# sign-off scales the capacitance of its one extraction through the SPEF unit
capacitance_unit_slow := 1.12
capacitance_unit_typ := 1
capacitance_unit_fast := 0.88

SRAMS_bb_band := $(BAND_SRAMS)
SRAMS_scafell_bb := $(TOP_SRAMS)
LEVEL_DIR_bb_band := $(BAND)
LEVEL_DIR_scafell_bb := $(TOP)
ROUTED_DB_bb_band := $(BAND_RESULTS)/6_final.odb
ROUTED_DB_scafell_bb := $(TOP_ROUTED_RESULTS)/6_final.odb
VIEWS_bb_band := $(BAND_ROUTED_VIEWS)
VIEWS_scafell_bb := $(TOP_ROUTED_VIEWS)
EXTRACT_LEFS_bb_band := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(BAND_SRAMS))
EXTRACT_LEFS_scafell_bb := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band.lef
PARTITION_LIB_scafell_bb = $(BAND_ROUTED_VIEWS)/bb_band_$(1).lib

# $(call level_libs,LEVEL,CORNER)
level_libs = $(cell_lib_$(2)) $(call sram_$(2),$(SRAMS_$(1))) $(call PARTITION_LIB_$(1),$(2))

package_files = $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef \
  $(foreach mode,func shift,$(1)_$(mode)_$(corner).sdc))

define package_level
PACKAGE_$(1) := $(LEVEL_DIR_$(1))/package

$$(PACKAGE_$(1))/$(1).v $$(PACKAGE_$(1))/$(1)_physical.v &: $$(ROUTED_DB_$(1)) flow/scripts/handoff_netlist.tcl
	mkdir -p $$(PACKAGE_$(1))
	NETLIST_DB=$$(ROUTED_DB_$(1)) NETLIST_OUT=$$(PACKAGE_$(1)) NETLIST_DESIGN=$(1) \
	$$(call run_router,flow/scripts/handoff_netlist.tcl,$$(PACKAGE_$(1))/netlist.log)

$$(PACKAGE_$(1))/$(1)_rc.spef: $$(LEVEL_DIR_$(1))/final.def $$(EXTRACT_LEFS_$(1)) flow/scripts/extract.tcl
	mkdir -p $$(PACKAGE_$(1))
	EXTRACT_LEFS="$$(EXTRACT_LEFS_$(1))" EXTRACT_DEF=$$< EXTRACT_RULES=$$(RCX_RULES) EXTRACT_SPEF=$$@ \
	$$(EXTRACT) flow/scripts/extract.tcl > $$(PACKAGE_$(1))/extract.log 2>&1 || { tail -20 $$(PACKAGE_$(1))/extract.log; exit 1; }
endef

define package_corner
$$(PACKAGE_$(1))/$(1)_$(2).spef: $$(PACKAGE_$(1))/$(1)_rc.spef
	sed '1,20s/^\*C_UNIT .*/*C_UNIT $$(capacitance_unit_$(2)) PF/' $$< > $$@
	grep -m1 '^\*C_UNIT $$(capacitance_unit_$(2)) PF' $$@
endef

define package_sdc
$$(PACKAGE_$(1))/$(1)_$(2)_$(3).sdc: $$(ROUTED_DB_$(1)) $$(PACKAGE_$(1))/$(1)_$(3).spef $$(call PARTITION_LIB_$(1),$(3)) \
  sdc/$(1)_$(2).sdc $$(wildcard sdc/$(1)_functional.sdc) flow/scripts/handoff_sdc.tcl
	HANDOFF_LIBS="$$(call level_libs,$(1),$(3))" HANDOFF_DB=$$(ROUTED_DB_$(1)) HANDOFF_SPEF=$$(PACKAGE_$(1))/$(1)_$(3).spef \
	HANDOFF_SDC=$$(abspath sdc/$(1)_$(2).sdc) HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@ \
	$$(call run_router,flow/scripts/handoff_sdc.tcl,$$(PACKAGE_$(1))/$(1)_$(2)_$(3).log)
endef

$(foreach level,$(LEVELS),$(eval $(call package_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call package_corner,$(level),$(corner))) \
    $(foreach mode,func shift,$(eval $(call package_sdc,$(level),$(mode),$(corner))))))

PACKAGE_FILES := $(foreach level,$(LEVELS),$(addprefix $(PACKAGE_$(level))/,$(call package_files,$(level))))

# $(call hand_off,LEVEL)
define hand_off
	mkdir -p $(HANDOFF)/$(1)
	cp $(LEVEL_DIR_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(VIEWS_$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(addprefix $(PACKAGE_$(1))/,$(call package_files,$(1))) $(HANDOFF)/$(1)/
endef

.PHONY: views
views: views-bb_band route-scafell_bb
	$(MAKE) --no-print-directory $(TOP_VIEW_FILES)
	$(MAKE) --no-print-directory $(PACKAGE_FILES)
	rm -rf $(HANDOFF)
	$(call hand_off,bb_band)
	$(call hand_off,scafell_bb)
	ls -l $(HANDOFF)/*

# every level from a clean build to GDS, sign-off of the partition and then of
# the top, and the project's checks, which read the top's sign-off results. The
# two sign-off runs go one after the other because the kit's DRC of the top
# takes about 27 GB. Each step runs even when an earlier one fails, and the
# target fails if any did.

SIGNOFF_CORES ?= 8

.PHONY: signoff
signoff: views
	status=0 ; \
	signoff run signoff/bb_band.toml --record -j $(SIGNOFF_CORES) || status=1 ; \
	signoff run signoff/scafell_bb.toml --record -j $(SIGNOFF_CORES) || status=1 ; \
	$(MAKE) --no-print-directory -k checks || status=1 ; \
	exit $$status
