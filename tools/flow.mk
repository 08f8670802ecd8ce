empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

PNR_EXE := $(shell command -v laypnr)
SYNTH_EXE := $(shell command -v gatesyn)
EQUIV_EXE := $(shell command -v eqcheck)

SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl

# $(call synthesize,TOP,OUT_DIR): reads SYNTH_* from the environment
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# slew aim of the top's clock trees at their registers, in the router's own
# option, which the top's configuration appends to the tree builder's
TREE_SLEW_ARGS := -max_slew 0.12

# stock flow on the router, seeds fixed
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) PNR_SEED=1 \
  TREE_SLEW_ARGS="$(TREE_SLEW_ARGS)"

# $(call run_router,SCRIPT,LOG)
ROUTER = $(PNR_EXE) -exit -threads 4 -no_init
run_router = $(ROUTER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call reference,TOP,OUT,LIBS,FILES,REMOVED_PORTS)
reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
  --findings $(2).findings --threads 4 -o $(2) $(4)

# $(call prove_equal,DIR,TOP,LIBS,CLOCKS,CONSTANTS)
# the checker refuses links and inputs in its own folder, so it runs in the
# real path with the inputs one folder below
# an x of the reference (an index past the end, a constant x) may take any
# value, as synthesis is free to choose it; the findings file lists them
define prove_equal
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call comma_list,$(foreach lib,$(3),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(call comma_list,$(4))]" \
	  "constants: {$(5)}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml
endef

# the placed netlist loses its scan outputs for the proof
strip_ports = python3 $(CURDIR)/tools/strip_ports.py
