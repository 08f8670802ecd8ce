# A change made in the metal layers alone, on release 1.3's routed top: the
# patched top is synthesized as in scripts/eco.mk, the change's logic is
# mapped onto the top's spare cells and proved, the cells are rewired in the
# routed database, the nets the change touches are routed on the lower metals
# with every other wire held, and the flow's final report and stream run on
# the result. No cell is created, removed, moved or resized.

METAL := $(ECO)/metal
METAL_CHANGE ?= eco/irq_status.eco
METAL_MAP := $(METAL)/map
METAL_LAYERS ?= Metal1-Metal4
METAL_LAYER_LIST ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
METAL_RESULTS := $(ECO)/results/ihp-sg13g2/scafell_bb/metal
METAL_REPORTS := $(ECO)/reports/ihp-sg13g2/scafell_bb/metal
METAL_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/scafell_bb/config.mk WORK_HOME=$(ECO) FLOW_VARIANT=metal \
  SYNTH_NETLIST_FILES=$(ECO)/synth/scafell_bb.v SDC_FILE=$(abspath $(TOP_SDC)) \
  BAND_ABSTRACT=$(BAND_ROUTED_VIEWS) BAND_GDS=$(BAND)/final.gds
HANDOFF_METAL := $(abspath $(BUILD))/handoff_metal
METAL_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band.lef

.PHONY: metal metal-map metal-layout metal-views picture-metal

metal: metal-views

# the change's gates on spare cells, the changed endpoints and the proof
metal-map: $(METAL_MAP)/connections.txt

$(METAL_MAP)/connections.txt: $(ECO)/synth/scafell_bb.v $(PACKAGE_scafell_bb)/scafell_bb.v $(TOP)/final.def \
  $(METAL_CHANGE) scripts/metal_map.py scripts/eco_patch.py
	rm -rf $(METAL_MAP)
	mkdir -p $(METAL_MAP)
	python3 scripts/metal_map.py --old $(PACKAGE_scafell_bb)/scafell_bb.v --new $(ECO)/synth/scafell_bb.v \
	  --def $(TOP)/final.def --lef $(CELL_LEF) --liberty $(CELL_SLOW) \
	  $(foreach lib,$(call sram_slow,$(TOP_SRAMS)) $(BAND_ABSTRACT)/bb_band_slow.lib,--macro-liberty $(lib)) \
	  --change $(METAL_CHANGE) --out $(METAL_MAP) > $(METAL_MAP)/map.log 2>&1 || { tail -20 $(METAL_MAP)/map.log; exit 1; }
	grep -v "^eco_\|^  " $(METAL_MAP)/mapping.txt

# rewiring in the routed database
$(METAL)/rewired.def: $(METAL_MAP)/connections.txt $(TOP_ROUTED_RESULTS)/6_final.odb flow/scripts/metal_eco.tcl
	METAL_START=$(TOP_ROUTED_RESULTS)/6_final.odb METAL_OUT=$(METAL) METAL_CONNECTIONS=$(METAL_MAP)/connections.txt \
	METAL_NETS=$(METAL_MAP)/nets.txt METAL_TOP_LAYER=$(lastword $(subst -, ,$(METAL_LAYERS))) \
	$(call run_router,flow/scripts/metal_eco.tcl,$(METAL)/rewire.log)
	tail -2 $(METAL)/rewire.log

# routing of the touched nets in a session of their own, spliced into the
# rewired layout, and the rules checked on the result
METAL_ROUTE := $(METAL)/route
$(METAL)/routed.def: $(METAL)/rewired.def flow/scripts/metal_route.tcl flow/scripts/metal_check.tcl scripts/metal_splice.py
	mkdir -p $(METAL_ROUTE)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(METAL)/rewired.def METAL_NETS=$(METAL_MAP)/route_nets.txt \
	METAL_LAYERS=$(METAL_LAYERS) METAL_OUT=$(METAL_ROUTE)/routed.def METAL_REPORTS=$(METAL_ROUTE) \
	$(call run_router,flow/scripts/metal_route.tcl,$(METAL_ROUTE)/route.log)
	python3 scripts/metal_splice.py --def $(METAL)/rewired.def --routed $(METAL_ROUTE)/routed.def \
	  --nets $(METAL_MAP)/route_nets.txt --lef $(TECH_LEF) --layers $(METAL_LAYER_LIST) --reference $(TOP)/final.def \
	  --report $(METAL_ROUTE)/splice.txt --out $@.tmp > $(METAL_ROUTE)/splice.log 2>&1 || { tail -20 $(METAL_ROUTE)/splice.log; exit 1; }
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$@.tmp METAL_REPORTS=$(METAL_ROUTE) \
	$(call run_router,flow/scripts/metal_check.tcl,$(METAL_ROUTE)/check.log)
	grep FLW-012 $(METAL_ROUTE)/route.log $(METAL_ROUTE)/check.log
	mv $@.tmp $@

# the database of the result, with release 1.3's dont_touch, as the flow's fill stage of its own variant
$(METAL_RESULTS)/6_1_fill.odb: $(METAL)/routed.def flow/scripts/metal_load.tcl
	mkdir -p $(@D)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$< METAL_DONT_TOUCH=$(METAL)/dont_touch.txt METAL_DB=$@ \
	$(call run_router,flow/scripts/metal_load.tcl,$(METAL)/load.log)
	cp $(TOP_ROUTED_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(TOP_ROUTED_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc

$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds &: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW) do-6_final.sdc do-6_report
	$(METAL_FLOW) do-gds

metal-layout: $(METAL)/final.def $(METAL)/final.odb $(METAL)/final.gds
	head -3 $(METAL_REPORTS)/6_final_timing.rpt

$(eval $(call changed_top,$(METAL_RESULTS),$(METAL),$(HANDOFF_METAL)))

metal-views: metal-layout
	$(MAKE) --no-print-directory $(METAL)/handoff.done

# the routed top with the used spares, the change's new nets and the revision pair marked
METAL_PICTURE ?= doc/images/scafell_bb_release_1_4.png
picture-metal:
	sed -n 's/^new //p' $(METAL_MAP)/nets.txt > $(METAL)/picture_nets.txt
	PICTURE_USED=$(METAL_MAP)/used_spares.txt PICTURE_NETS=$(METAL)/picture_nets.txt \
	PICTURE_REVISION_LABEL="revision pairs, ID[4] on its tiehi" \
	$(call picture,$(METAL)/final.def,$(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef,900,$(METAL_PICTURE),flow/scripts/picture_release.tcl)

# the routing stage on a small rewiring of release 1.3's top, with its
# checks, in a folder of its own
.PHONY: metal-route-case
metal-route-case:
	ROUTER="$(ROUTER)" RELEASE_BUILD=$(abspath $(BUILD)) tests/cases/metal_route_test.sh $(METAL)/route_case

# extracted capacitance and worst load slew of the change's new nets, and the
# worst paths through them, at the slow and fast corners, on the constraints
# of the change's sign-off run (port delays from its reference pins)
.PHONY: metal-nets
metal-nets: $(METAL)/nets_slow.txt $(METAL)/nets_fast.txt

METAL_SIGNOFF_TIMING = $(abspath $(BUILD))/signoff/scafell_bb_metal/timing/func
$(METAL)/nets_%.txt: $(METAL_RESULTS)/6_final.odb $(METAL)/package/scafell_bb_%.spef $(METAL)/routed.def scripts/metal_nets.tcl \
  $(METAL_SIGNOFF_TIMING)/$(shift_corner_slow)/effective.sdc $(METAL_SIGNOFF_TIMING)/$(shift_corner_fast)/effective.sdc
	sed -n 's/^new //p' $(METAL_MAP)/nets.txt > $(METAL)/new_nets.txt
	NETS_LIBS="$(call level_libs,scafell_bb,$*)" NETS_DB=$(METAL_RESULTS)/6_final.odb \
	NETS_SPEF=$(METAL)/package/scafell_bb_$*.spef NETS_SDC=$(METAL_SIGNOFF_TIMING)/$(shift_corner_$*)/effective.sdc \
	NETS_LENGTHS=$(METAL_ROUTE)/splice.txt NETS_LIST=$(METAL)/new_nets.txt NETS_OUT=$@ NETS_PATHS=$(METAL)/paths_$*.txt \
	$(call run_router,scripts/metal_nets.tcl,$(METAL)/nets_$*.log)
	head -4 $@
