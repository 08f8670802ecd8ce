# A functional ECO on new base layers: a patch of the RTL, model and testbench
# is applied to a copy of them, the patched top is synthesized, the changed
# endpoints' logic is found and proved, and a stage copies it into the routed
# top's database, where it creates, places and legalizes cells and routes them.
# Release 1.2 was made this way (the series-done event, on release 1.1's
# routed top); it rebuilds from its own commit, and its patch now stands in
# the sources. Since the stage creates and legalizes cells, it cannot make a
# metal-only change, which scripts/metal.mk makes from the spare cells. The
# patched copy, its synthesis and the changed endpoints serve both stages, and
# the patch is release 1.4's unless named: make eco ECO_PATCH=path/to/change.patch

ECO := $(abspath $(BUILD))/eco
ECO_SRC := $(ECO)/src
ECO_PATCH ?= eco/irq_status.patch
SIGNOFF_ECO := $(abspath $(BUILD))/signoff_eco
ECO_DESIGN := $(ECO)/design.json
FROZEN_SOURCES := $(TOP_RTL) $(call design_files,design.json) model/bb_model_pkg.sv $(wildcard tb/*.sv) design.json

.PHONY: eco-source eco-synth eco-layout eco-views checks-eco

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) $(FROZEN_SOURCES)
	$(if $(ECO_PATCH),,$(error no ECO patch: give ECO_PATCH=file))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC)) > $@

ECO_RTL = $(call design_files,$(ECO_DESIGN))
ECO_RTL_COPY = $(addprefix $(ECO)/synth/rtl/,$(notdir $(ECO_RTL)))

eco-synth: $(ECO)/synth/scafell_bb.v

# the patched top with the project's synthesis settings
$(ECO)/synth/scafell_bb.v: $(ECO_DESIGN) $(TOP_SDC_ALL) tools/synth.tcl $(BAND_ABSTRACT)/bb_band_slow.lib
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(ECO_RTL) $(@D)/rtl/
	SYNTH_TOP=scafell_bb SYNTH_OUT_DIR=$(@D) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_BLACKBOX=bb_band \
	SYNTH_STD_LIB=$(CELL_SLOW) SYNTH_MACRO_LIBS="$(call sram_slow,$(TOP_SRAMS)) $(BAND_ABSTRACT)/bb_band_slow.lib" \
	SYNTH_CLOCK_GATING=1 SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_RTL="$(ECO_RTL_COPY)" \
	$(call synthesize,scafell_bb,$(@D))
	cp $@ $(ECO)/synth.v
	cat $(@D)/cell_count.txt

# the ECO's layout runs as a flow variant of its own, from a copy of the
# routed top database
ECO_RESULTS := $(ECO)/results/ihp-sg13g2/scafell_bb/eco
ECO_REPORTS := $(ECO)/reports/ihp-sg13g2/scafell_bb/eco
ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/scafell_bb/config.mk WORK_HOME=$(ECO) FLOW_VARIANT=eco \
  SYNTH_NETLIST_FILES=$(ECO)/synth/scafell_bb.v SDC_FILE=$(abspath $(TOP_SDC)) \
  BAND_ABSTRACT=$(BAND_ROUTED_VIEWS) BAND_GDS=$(BAND)/final.gds

$(ECO_RESULTS)/eco_start.%: $(TOP_ROUTED_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# the patch: endpoints whose logic changed, found by simulating the routed
# netlist and the new one from the same random states, and the new logic
# they need, reusing what the routed netlist already computes
ECO_PATCH_JSON := $(ECO)/patch/patch.json
ECO_PATCH_ARGS = --old $(PACKAGE_scafell_bb)/scafell_bb.v --new $(ECO)/synth/scafell_bb.v \
  --liberty $(CELL_SLOW) $(foreach lib,$(call sram_slow,$(TOP_SRAMS)) $(BAND_ABSTRACT)/bb_band_slow.lib,--macro-liberty $(lib)) \
  --hold scan_en=0 --hold scan_mode=0

$(ECO_PATCH_JSON): $(ECO)/synth/scafell_bb.v $(PACKAGE_scafell_bb)/scafell_bb.v scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py $(ECO_PATCH_ARGS) --out $@ --report $(@D)/patch.txt --check
	python3 scripts/json_tcl.py $@ > $(@D)/patch.tcl
	cat $(@D)/patch.txt

# the layout stage, then the flow's final report and stream on its database
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_start.odb $(ECO_RESULTS)/eco_start.sdc $(ECO_PATCH_JSON) \
  $(PACKAGE_scafell_bb)/scafell_bb_slow.spef \
  flow/scripts/eco_scafell_bb.tcl flow/scripts/extract.tcl flow/scafell_bb/config.mk
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_scafell_bb.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PATCH=$(ECO)/patch/patch.tcl \
	  ECO_START_SPEF=$(PACKAGE_scafell_bb)/scafell_bb_slow.spef
	test -f $@
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc

eco-layout: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report
	$(ECO_FLOW) do-gds
	$(MAKE) --no-print-directory $(ECO)/final.def $(ECO)/final.odb $(ECO)/final.gds
	cat $(ECO_REPORTS)/eco.txt | grep -v "^removed\|^scan"

# hand-off views of a changed top: GDS, LEF, Liberty, netlists, SPEF and
# constraints from its layout, beside the partition's
# $(call changed_top,RESULTS,OUT,HANDOFF): the flow's results folder, the
# folder that gets final.*, views/ and package/, and the hand-off folder
define changed_top
$(2)/final.%: $(1)/6_final.%
	cp $$< $$@

$(2)/views/scafell_bb.lef $(foreach corner,slow typ fast,$(2)/views/scafell_bb_$(corner).lib) &: $(1)/6_final.odb \
  flow/scripts/views.tcl sdc/scafell_bb_func.sdc $$(TOP_SDC_ALL) $(foreach corner,slow typ fast,$(2)/package/scafell_bb_$(corner).spef)
	mkdir -p $(2)/views
	$$(foreach corner,slow typ fast,VIEW_DB=$(1)/6_final.odb VIEW_SPEF=$(2)/package/scafell_bb_$$(corner).spef \
	  VIEW_SDC=$$(abspath sdc/scafell_bb_func.sdc) VIEW_OUT=$(2)/views VIEW_DESIGN=scafell_bb VIEW_CORNER=$$(corner) \
	  VIEW_LIBS="$$(call level_libs,scafell_bb,$$(corner))" \
	  $$(call run_router,flow/scripts/views.tcl,$(2)/views/$$(corner).log) &&) true

$(2)/package/scafell_bb.v $(2)/package/scafell_bb_physical.v &: $(1)/6_final.odb flow/scripts/handoff_netlist.tcl
	mkdir -p $(2)/package
	NETLIST_DB=$(1)/6_final.odb NETLIST_OUT=$(2)/package NETLIST_DESIGN=scafell_bb \
	$$(call run_router,flow/scripts/handoff_netlist.tcl,$(2)/package/netlist.log)

$(2)/package/scafell_bb_rc.spef: $(2)/final.def $$(EXTRACT_LEFS_scafell_bb) flow/scripts/extract.tcl
	mkdir -p $(2)/package
	EXTRACT_LEFS="$$(EXTRACT_LEFS_scafell_bb)" EXTRACT_DEF=$$< EXTRACT_RULES=$$(RCX_RULES) EXTRACT_SPEF=$$@ \
	$$(EXTRACT) flow/scripts/extract.tcl > $(2)/package/extract.log 2>&1 || { tail -20 $(2)/package/extract.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),
$(2)/package/scafell_bb_$(corner).spef: $(2)/package/scafell_bb_rc.spef
	sed '1,20s/^\*C_UNIT .*/*C_UNIT $$(capacitance_unit_$(corner)) PF/' $$< > $$@
	grep -m1 '^\*C_UNIT $$(capacitance_unit_$(corner)) PF' $$@
$(foreach mode,func shift,
$(2)/package/scafell_bb_$(mode)_$(corner).sdc: $(1)/6_final.odb $(2)/package/scafell_bb_$(corner).spef \
  $$(call PARTITION_LIB_scafell_bb,$(corner)) sdc/scafell_bb_$(mode).sdc $$(wildcard sdc/scafell_bb_functional.sdc) flow/scripts/handoff_sdc.tcl
	HANDOFF_LIBS="$$(call level_libs,scafell_bb,$(corner))" HANDOFF_DB=$(1)/6_final.odb HANDOFF_SPEF=$(2)/package/scafell_bb_$(corner).spef \
	HANDOFF_SDC=$$(abspath sdc/scafell_bb_$(mode).sdc) HANDOFF_CORNER=$(corner) HANDOFF_OUT=$$@ \
	$$(call run_router,flow/scripts/handoff_sdc.tcl,$(2)/package/scafell_bb_$(mode)_$(corner).log)
))

$(2)/handoff.done: $(2)/views/scafell_bb.lef $(addprefix $(2)/package/,$(call package_files,scafell_bb)) $(2)/final.gds
	rm -rf $(3)
	mkdir -p $(3)/bb_band $(3)/scafell_bb
	cp $(HANDOFF)/bb_band/* $(3)/bb_band/
	cp $(2)/final.gds $(3)/scafell_bb/scafell_bb.gds
	cp $(2)/views/scafell_bb.lef $(foreach corner,slow typ fast,$(2)/views/scafell_bb_$(corner).lib) \
	  $(addprefix $(2)/package/,$(call package_files,scafell_bb)) $(3)/scafell_bb/
	ls -l $(3)/*
	touch $$@
endef

HANDOFF_ECO := $(abspath $(BUILD))/handoff_eco
$(eval $(call changed_top,$(ECO_RESULTS),$(ECO),$(HANDOFF_ECO)))

.PHONY: eco eco-views
eco: eco-layout eco-views

eco-views: eco-layout
	$(MAKE) --no-print-directory $(ECO)/handoff.done

# the project's own checks on the ECO's layout: its sign-off run (an own
# configuration, out in build/signoff_eco/scafell_bb) beside the partition's,
# the patched RTL and testbench, and the ECO's hand-off
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

.PHONY: checks-eco
checks-eco:
	mkdir -p $(SIGNOFF_ECO)
	ln -sfn ../signoff/bb_band $(SIGNOFF_ECO)/bb_band
	$(MAKE) --no-print-directory -k checks check-series-sweep SWEEP_DESIGN=$(ECO_DESIGN) CHECKS=$(abspath $(BUILD))/checks_eco SIGNOFF_OUT=$(SIGNOFF_ECO) CHECK_TOP_DIR=$(ECO) \
	  TOP_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" HANDOFF=$(HANDOFF_ECO)

# a picture of the ECO's layout, with its cells marked
.PHONY: picture-eco
picture-eco:
	PICTURE_MARK=$(ECO_REPORTS)/eco_cells.txt PICTURE_MARK_LABEL="ECO" \
	$(call picture,$(ECO)/final.def,$(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef,900,$(ECO)/scafell_bb_eco.png,flow/scripts/picture_release.tcl)

# the [frozen] exceptions of the ECO's sign-off configuration, from the stage's report
.PHONY: eco-frozen
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco.txt $(ECO_PATCH_JSON)
