# the project's checks on release 1.4's layout, the metal-only change of
# release 1.3's routed top: its sign-off run, read through links in
# build/signoff_metal, beside the partition's, the patched RTL and testbench,
# its hand-off, the spares that the change used and the patched model's revision

METAL_TOP_DIR ?= $(abspath $(BUILD))/eco/metal
METAL_SIGNOFF ?= $(abspath $(BUILD))/signoff_metal
METAL_CHECKS ?= $(abspath $(BUILD))/checks_metal
METAL_HANDOFF ?= $(abspath $(BUILD))/handoff_metal
METAL_DESIGN ?= $(abspath $(BUILD))/eco/design.json
METAL_MODEL ?= $(abspath $(BUILD))/eco/src/model/bb_model_pkg.sv
METAL_USED_SPARES ?= $(METAL_TOP_DIR)/map/used_spares.txt
METAL_REVISION ?= 3
METAL_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(METAL_DESIGN))
METAL_TOP_LEFS = $(filter-out %/bb_band.lef,$(CHECK_LEFS_scafell_bb)) $(BAND_ROUTED_VIEWS)/bb_band.lef

.PHONY: checks-metal metal-cases check-revision-metal-cases check-used-spares-cases check-masks check-masks-cases

checks-metal:
	for file in $(METAL_TOP_DIR)/final.def $(METAL_TOP_DIR)/final.gds $(METAL_USED_SPARES) $(METAL_MODEL) $(METAL_DESIGN); do \
	  test -f $$file || { echo "checks-metal: no $$file"; exit 1; }; done
	mkdir -p $(METAL_SIGNOFF) $(METAL_CHECKS)
	ln -sfn ../signoff/bb_band $(METAL_SIGNOFF)/bb_band
	ln -sfn ../signoff/scafell_bb_metal $(METAL_SIGNOFF)/scafell_bb
	$(MAKE) --no-print-directory -k checks check-series-sweep metal-cases SWEEP_DESIGN=$(METAL_DESIGN) \
	  CHECKS=$(METAL_CHECKS) SIGNOFF_OUT=$(METAL_SIGNOFF) CHECK_TOP_DIR=$(METAL_TOP_DIR) \
	  TOP_RTL="$(call design_files,$(METAL_DESIGN))" BENCH_FILES="$(METAL_BENCH_FILES)" HANDOFF=$(METAL_HANDOFF) \
	  USED_SPARES=$(METAL_USED_SPARES) REVISION_MODEL=$(METAL_MODEL)

metal-cases: check-revision-metal-cases check-used-spares-cases

# the revision check with the patched model's value on release 1.3's layout;
# the run must end in a verdict on that value, not fail to read its inputs
check-revision-metal-cases:
	mkdir -p $(METAL_CHECKS)/cases
	python3 scripts/check_revision.py --model $(METAL_MODEL) --def $(TOP)/final.def --lef $(CELL_LEF) \
	  > $(METAL_CHECKS)/cases/revision_release_1_3.txt 2>&1 ; \
	status=$$? ; cat $(METAL_CHECKS)/cases/revision_release_1_3.txt ; \
	if [ $$status -ne 1 ] || ! grep -q "^revision $(METAL_REVISION) (.*): FAIL" $(METAL_CHECKS)/cases/revision_release_1_3.txt ; then \
	  echo "check-revision-metal-cases FAIL: release 1.3's layout not refused for revision $(METAL_REVISION)"; exit 1; fi
	echo "check-revision-metal-cases PASS"

# a used-spares list on release 1.3's layout, where those spares still sit on their ties with no loads
check-used-spares-cases:
	mkdir -p $(METAL_CHECKS)/cases
	python3 scripts/check_spares.py --level scafell_bb --def $(TOP)/final.def --lef $(METAL_TOP_LEFS) \
	  --reach 300 --area 8000 --used-spares tests/cases/metal_used_spares.txt > $(METAL_CHECKS)/cases/used_spares_release_1_3.txt 2>&1 ; \
	status=$$? ; grep "used spares" $(METAL_CHECKS)/cases/used_spares_release_1_3.txt ; \
	if [ $$status -ne 1 ] || ! grep -q "used spares: FAIL" $(METAL_CHECKS)/cases/used_spares_release_1_3.txt ; then \
	  echo "check-used-spares-cases FAIL: unused spares passed as used"; exit 1; fi
	echo "check-used-spares-cases PASS"

# masks of release 1.3's and release 1.4's top GDS. Metal5 and Via4 are not
# allowed here: a change that needs them names them in MASKS_ALLOWED with its reason.
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_ALLOWED ?= $(foreach metal,Metal1 Metal2 Metal3 Metal4,$(addprefix $(metal).,drawing pin text label filler nofill)) \
  Via1.drawing Via2.drawing Via3.drawing
MASKS_COMPARE = $(MASKS_PYTHON) scripts/compare_masks.py --threads 4 --allowed $(MASKS_ALLOWED)

check-masks:
	mkdir -p $(METAL_CHECKS)/masks
	$(MASKS_COMPARE) --report $(METAL_CHECKS)/masks/masks.txt -- $(TOP)/final.gds $(METAL_TOP_DIR)/final.gds

# the comparison on release 1.3's GDS against itself, which must pass with no
# mask differing, against a copy with one cell moved, which must fail on a
# base layer, and against a file that does not exist
MASKS_CASES = $(METAL_CHECKS)/cases

check-masks-cases:
	mkdir -p $(MASKS_CASES)
	rm -f $(MASKS_CASES)/masks_moved_cell.gds
	$(MASKS_PYTHON) tests/cases/masks_moved_cell.py $(TOP)/final.gds $(MASKS_CASES)/masks_moved_cell.gds
	$(MASKS_COMPARE) --report $(MASKS_CASES)/masks_same.txt -- $(TOP)/final.gds $(TOP)/final.gds > /dev/null
	grep "^masks that differ: 0$$" $(MASKS_CASES)/masks_same.txt
	$(MASKS_COMPARE) --report $(MASKS_CASES)/masks_moved.txt -- $(TOP)/final.gds $(MASKS_CASES)/masks_moved_cell.gds > /dev/null ; \
	status=$$? ; grep "^outside" $(MASKS_CASES)/masks_moved.txt ; \
	if [ $$status -ne 1 ] || ! grep -q "^outside the allowed layers: .*Activ.drawing" $(MASKS_CASES)/masks_moved.txt ; then \
	  echo "check-masks-cases FAIL: the moved cell's base layers were not reported"; exit 1; fi
	if $(MASKS_COMPARE) -- $(TOP)/final.gds $(MASKS_CASES)/no_such_file.gds ; then \
	  echo "check-masks-cases FAIL: a missing file passed"; exit 1; fi
	echo "check-masks-cases PASS"
