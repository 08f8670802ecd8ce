CHECKS = $(abspath $(BUILD))/checks
CHECK_TOP_DIR = $(TOP)
SIGNOFF_OUT = $(abspath $(BUILD))/signoff
BAND_FINAL = $(CHECKS)/in/bb_band
TOP_FINAL = $(CHECKS)/in/scafell_bb
ALL_SRAMS = $(BAND_SRAMS) $(TOP_SRAMS)
COMMIT_TEST ?= writeback
# spares that a metal-only change used, judged as logic by the top's spare, tie and class checks
USED_SPARES ?=
used_spares = $(if $(USED_SPARES),--used-spares $(abspath $(USED_SPARES)))
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: checks checks-input check-cases check-spares check-revision check-revision-cases tie-loads cell-classes check-commit-offsets check-area check-clocks check-flat check-gate-enable check-xprop check-idle-power check-scan-bb_band check-scan-scafell_bb

checks: check-reset-edges check-scan-bb_band check-scan-scafell_bb check-commit-offsets check-series-sweep check-xprop check-clocks check-flat check-gate-enable check-area check-idle-power \
  check-handoff check-handoff-ports report-shift-clocks tie-loads check-spares check-revision check-revision-cases check-cases cell-classes

# the sign-off run empties its folder when it starts, so each check reads a copy taken beforehand, and a
# file that is missing at that moment is reported as not measured
FINAL_FILES = layout/final.v parasitics/slow_1p08V_125C.spef parasitics/typ_1p20V_25C.spef parasitics/fast_1p32V_m40C.spef

checks-input:
	rm -rf $(CHECKS)/in
	for level in bb_band scafell_bb; do \
	  for file in $(FINAL_FILES); do \
	    mkdir -p $(CHECKS)/in/$$level/$$(dirname $$file); \
	    if [ -f $(SIGNOFF_OUT)/$$level/$$file ]; then cp $(SIGNOFF_OUT)/$$level/$$file $(CHECKS)/in/$$level/$$file; fi; \
	  done; \
	done

check-area:
	mkdir -p $(CHECKS)/area
	python3 scripts/check_area.py --band-def $(BAND)/final.def --top-def $(CHECK_TOP_DIR)/final.def \
	  --lef $(CELL_LEF) $(call sram_lef,$(ALL_SRAMS)) $(BAND_ROUTED_VIEWS)/bb_band.lef --out $(CHECKS)/area/figures.txt

check-clocks: checks-input
	python3 scripts/check_clocks.py --router "$(ROUTER)" \
	  --slow-libs $(CELL_SLOW) $(call sram_slow,$(ALL_SRAMS)) --fast-libs $(CELL_FAST) $(call sram_fast,$(ALL_SRAMS)) \
	  --band-netlist $(BAND_FINAL)/layout/final.v --band-parasitics $(BAND_FINAL)/parasitics \
	  --band-sdc $(abspath sdc/bb_band_func.sdc) --top-netlist $(TOP_FINAL)/layout/final.v \
	  --top-parasitics $(TOP_FINAL)/parasitics --top-sdc $(abspath sdc/scafell_bb_func.sdc) \
	  --top-shift-sdc $(abspath sdc/scafell_bb_shift.sdc) --out $(CHECKS)/clocks

check-flat: checks-input
	python3 scripts/check_flat.py --router "$(ROUTER)" \
	  --slow-libs $(CELL_SLOW) $(call sram_slow,$(ALL_SRAMS)) --fast-libs $(CELL_FAST) $(call sram_fast,$(ALL_SRAMS)) \
	  --band-netlist $(BAND_FINAL)/layout/final.v --band-parasitics $(BAND_FINAL)/parasitics \
	  --top-netlist $(TOP_FINAL)/layout/final.v --top-parasitics $(TOP_FINAL)/parasitics \
	  --sdc $(abspath sdc/scafell_bb_func.sdc) $(abspath sdc/scafell_bb_shift.sdc) --out $(CHECKS)/flat

check-gate-enable: checks-input
	python3 scripts/check_gate_enable.py --router "$(ROUTER)" \
	  --slow-libs $(CELL_SLOW) $(call sram_slow,$(ALL_SRAMS)) --fast-libs $(CELL_FAST) $(call sram_fast,$(ALL_SRAMS)) \
	  --band-netlist $(BAND_FINAL)/layout/final.v --band-parasitics $(BAND_FINAL)/parasitics \
	  --top-netlist $(TOP_FINAL)/layout/final.v --top-parasitics $(TOP_FINAL)/parasitics \
	  --sdc $(abspath sdc/scafell_bb_func.sdc) $(abspath sdc/scafell_bb_shift.sdc) --out $(CHECKS)/gate_enable

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(foreach name,$(ALL_SRAMS),$(SRAM_DIR)/verilog/$(name).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_NETLISTS_bb_band = $(BAND_FINAL)/layout/final.v
SCAN_NETLISTS_scafell_bb = $(BAND_FINAL)/layout/final.v $(TOP_FINAL)/layout/final.v

check-scan-bb_band check-scan-scafell_bb: check-scan-%: checks-input
	python3 scripts/check_scan.py --level $* --netlists $(SCAN_NETLISTS_$*) --models $(CELL_MODELS) $(SRAM_MODELS) \
	  --simulate "$(SIMULATE_NETLIST)" --out $(CHECKS)/scan_$*

check-xprop: checks-input
	python3 scripts/check_xprop.py --bench tests/cases/xprop_tb.sv --rtl $(TOP_RTL) --models $(CELL_MODELS) $(SRAM_MODELS) \
	  --netlists $(SCAN_NETLISTS_scafell_bb) --simulate "$(SIMULATE)" --simulate-netlist "$(SIMULATE_NETLIST)" \
	  --out $(CHECKS)/xprop

check-idle-power: checks-input
	python3 scripts/check_idle_power.py --bench $(BENCH_FILES) tests/cases/activity_tb.sv \
	  --rtl $(TOP_RTL) --models $(CELL_MODELS) $(SRAM_MODELS) --simulate "$(SIMULATE_ACTIVITY)" --router "$(ROUTER)" \
	  --libs $(CELL_TYP) $(call sram_typ,$(ALL_SRAMS)) \
	  --band-netlist $(BAND_FINAL)/layout/final.v --band-spef $(BAND_FINAL)/parasitics/typ_1p20V_25C.spef \
	  --top-netlist $(TOP_FINAL)/layout/final.v --top-spef $(TOP_FINAL)/parasitics/typ_1p20V_25C.spef \
	  --sdc $(abspath sdc/scafell_bb_func.sdc) --out $(CHECKS)/power

# hand-off package: its constraints read back on its own netlist, SPEF and Liberty against sign-off's
# figures, and the ports of its LEF and Liberty against its netlist

HANDOFF_TIMER = sta -no_init -no_splash -exit
HANDOFF_READ_LIBS = $(foreach corner,$(HANDOFF_CORNERS), \
  --libs bb_band $(corner) $(cell_lib_$(corner)) $(call sram_$(corner),$(BAND_SRAMS)) \
  --libs scafell_bb $(corner) $(cell_lib_$(corner)) $(call sram_$(corner),$(TOP_SRAMS)) $(HANDOFF)/bb_band/bb_band_$(corner).lib)

.PHONY: check-handoff check-handoff-ports

check-handoff:
	python3 scripts/check_handoff.py --timer "$(HANDOFF_TIMER)" --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  $(HANDOFF_READ_LIBS) --out $(CHECKS)/handoff

HANDOFF_PORT_TOOL = openroad -no_splash -no_init -threads 2 -exit

check-handoff-ports:
	python3 scripts/check_handoff_ports.py --tool "$(HANDOFF_PORT_TOOL)" --handoff $(HANDOFF) \
	  --lefs bb_band $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(BAND_SRAMS)) --libs bb_band $(CELL_SLOW) $(call sram_slow,$(BAND_SRAMS)) \
	  --lefs scafell_bb $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(HANDOFF)/bb_band/bb_band.lef \
	  --libs scafell_bb $(CELL_SLOW) $(call sram_slow,$(TOP_SRAMS)) $(HANDOFF)/bb_band/bb_band_slow.lib \
	  --out $(CHECKS)/handoff_ports

# cell count and area of each routed level by class
.PHONY: cell-classes
cell-classes:
	mkdir -p $(CHECKS)/cells
	python3 scripts/cell_classes.py $(BAND)/final.def $(CHECK_LEFS_bb_band) > $(CHECKS)/cells/bb_band.txt
	python3 scripts/cell_classes.py $(CHECK_TOP_DIR)/final.def $(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) \
	  $(BAND_ROUTED_VIEWS)/bb_band.lef $(used_spares) > $(CHECKS)/cells/scafell_bb.txt
	cat $(CHECKS)/cells/bb_band.txt $(CHECKS)/cells/scafell_bb.txt

# spare clusters of each routed level: contents, area, reach, ties and chains
.PHONY: check-spares
check-spares:
	status=0 ; \
	python3 scripts/check_spares.py --level bb_band --def $(BAND)/final.def --lef $(CHECK_LEFS_bb_band) \
	  --reach 250 --area 6000 --utilization 53 || status=1 ; \
	python3 scripts/check_spares.py --level scafell_bb --def $(CHECK_TOP_DIR)/final.def \
	  --lef $(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef \
	  --reach 300 --area 8000 $(used_spares) || status=1 ; \
	exit $$status

# the spare and tie checks on bad inputs cut from each routed level: each
# must fail on every case and pass on the layout itself
.PHONY: check-cases
check-cases:
	status=0 ; \
	python3 scripts/check_cases.py --def $(BAND)/final.def --lef $(CHECK_LEFS_bb_band) --out $(CHECKS)/cases/bb_band \
	  --reach 250 --area 6000 --utilization 53 || status=1 ; \
	python3 scripts/check_cases.py --def $(CHECK_TOP_DIR)/final.def \
	  --lef $(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef \
	  --out $(CHECKS)/cases/scafell_bb --reach 300 --area 8000 $(used_spares) || status=1 ; \
	exit $$status

# tie cells of each routed level by kind of load; fails when a functional
# load lies over 40 um from its tie, after both levels are reported
.PHONY: tie-loads
tie-loads:
	mkdir -p $(CHECKS)/ties
	status=0 ; \
	python3 scripts/tie_loads.py $(BAND)/final.def $(CHECK_LEFS_bb_band) > $(CHECKS)/ties/bb_band.txt || status=1 ; \
	python3 scripts/tie_loads.py $(CHECK_TOP_DIR)/final.def $(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) \
	  $(BAND_ROUTED_VIEWS)/bb_band.lef $(used_spares) > $(CHECKS)/ties/scafell_bb.txt || status=1 ; \
	for level in bb_band scafell_bb ; do echo "$$level" ; cat $(CHECKS)/ties/$$level.txt ; done ; \
	exit $$status

# revision field of the routed top, against the value that the testbench expects
REVISION_MODEL ?= model/bb_model_pkg.sv

.PHONY: check-revision
check-revision:
	python3 scripts/check_revision.py --model $(REVISION_MODEL) --def $(CHECK_TOP_DIR)/final.def --lef $(CELL_LEF)

# the check itself, on the four pairs and their loads as a trial layout of the
# top placed them, with bit 1 on its tiehi, and on a copy with bit 1 moved to its tielo
.PHONY: check-revision-cases
check-revision-cases:
	python3 scripts/check_revision.py --value 2 --def tests/cases/revision_good.def --lef $(CELL_LEF)
	if python3 scripts/check_revision.py --value 2 --def tests/cases/revision_swapped.def --lef $(CELL_LEF); then \
	  echo "check_revision passed a swapped bit"; exit 1; fi

# The reset runs of the testbench, built with its check that memory controls and
# gate enables change only at their clock edges. Sign-off's build of the bench
# leaves that check out, since it reaches into the design. The models go last,
# so that their timescale does not reach the sources.
RESET_TESTS := reset_core reset_smp reset_bus series_done

.PHONY: check-reset-edges
check-reset-edges:
	mkdir -p $(CHECKS)/resets
	printf '%s\n' $(abspath $(TOP_RTL) $(BENCH_FILES) $(CELL_MODELS) $(SRAM_MODELS)) > $(CHECKS)/resets/files.f
	status=0 ; \
	for test in $(RESET_TESTS) ; do \
	  ( cd $(CHECKS)/resets && $(subst {top},scafell_bb_tb,$(subst {files},files.f,$(SIMULATE))) +test=$$test ) \
	    > $(CHECKS)/resets/$$test.log 2>&1 ; \
	  run=$$? ; \
	  if [ $$run -eq 0 ] && grep -q "^BENCH PASS" $(CHECKS)/resets/$$test.log ; then \
	    echo "$$test: pass" ; \
	  else \
	    echo "$$test: FAIL (exit $$run)" ; grep "BENCH FAIL\|Error" $(CHECKS)/resets/$$test.log | head -5 ; status=1 ; \
	  fi ; \
	done ; \
	exit $$status

# code state commits of the writeback run, counted at each cycle of the channel's turnaround
check-commit-offsets:
	mkdir -p $(CHECKS)/commit
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL) $(BENCH_FILES) tests/cases/commit_offset_tb.sv) > $(CHECKS)/commit/files.f
	cd $(CHECKS)/commit && $(subst {top},commit_offset_tb,$(subst {files},files.f,$(SIMULATE))) +test=$(COMMIT_TEST) > commit.log 2>&1 ; \
	  status=$$? ; grep "^COMMIT\|sweep\|BENCH" commit.log ; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" commit.log || ! grep -q "^COMMIT .* 0 offsets of -4 to 10 missed" commit.log ; then \
	    echo "check-commit-offsets FAIL" ; exit 1 ; fi ; echo "check-commit-offsets PASS"

# test_clk in shift mode by part and by the tree that carries it, and the
# worst hold of each kind of path; figures for the trunk plan, no bound
.PHONY: report-shift-clocks
shift_corner_slow := slow_1p08V_125C
shift_corner_fast := fast_1p32V_m40C
report-shift-clocks: checks-input
	mkdir -p $(CHECKS)/shift
	for role in slow fast; do \
	  if [ $$role = slow ]; then corner=$(shift_corner_slow); libs="$(CELL_SLOW) $(call sram_slow,$(ALL_SRAMS))"; \
	  else corner=$(shift_corner_fast); libs="$(CELL_FAST) $(call sram_fast,$(ALL_SRAMS))"; fi; \
	  CHECK_LIBS="$$libs" CHECK_NETLISTS="$(BAND_FINAL)/layout/final.v $(TOP_FINAL)/layout/final.v" CHECK_TOP=scafell_bb \
	  CHECK_SPEF="$(TOP_FINAL)/parasitics/$$corner.spef $(BAND_FINAL)/parasitics/$$corner.spef" \
	  CHECK_PARTITIONS="u_band0 u_band1 u_band2 u_band3" CHECK_SDC=$(abspath sdc/scafell_bb_shift.sdc) \
	  sta -no_init -no_splash -exit scripts/shift_clock_sinks.tcl > $(CHECKS)/shift/$$role.log 2>&1 || exit 1; \
	  python3 scripts/shift_clock_trees.py --band-netlist $(BAND_FINAL)/layout/final.v \
	    --top-netlist $(TOP_FINAL)/layout/final.v --log $(CHECKS)/shift/$$role.log > $(CHECKS)/shift/$$role.txt || exit 1; \
	  sed "s/^/$$role /" $(CHECKS)/shift/$$role.txt; \
	done

# the series-done run with the sample-domain reset swept over
# the core cycles after the frame mark (0 to 30), for a previous series cut with
# passes in flight (cut_reset) and for one that ends at the mark (end_reset)
SWEEP_CYCLES ?= $(shell seq 0 30)
SWEEP_DESIGN ?= design.json

.PHONY: check-series-sweep
check-series-sweep:
	mkdir -p $(CHECKS)/sweep
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODELS)) \
	  $(abspath $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(SWEEP_DESIGN))) \
	  > $(CHECKS)/sweep/files.f
	status=0 ; \
	for case in cut_reset end_reset; do \
	  for cycles in $(SWEEP_CYCLES); do \
	    log=$(CHECKS)/sweep/$${case}_$$cycles.log ; \
	    ( cd $(CHECKS)/sweep && $(subst {top},scafell_bb_tb,$(subst {files},files.f,$(SIMULATE))) +test=series_done +$$case=$$cycles ) > $$log 2>&1 ; \
	    if [ $$? -ne 0 ] || ! grep -q "^BENCH PASS" $$log ; then echo "$$case $$cycles FAIL" ; status=1 ; \
	    else echo "$$case $$cycles pass" ; fi ; \
	  done ; \
	done ; \
	if [ $$status -ne 0 ] ; then echo "check-series-sweep FAIL" ; exit 1 ; fi ; echo "check-series-sweep PASS"
