# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# SYNTHESIS
# $(call synthesize,TOP,SDC,NETLIST,STAT,BLACKBOXES,RTL FILES,LOG[,STAGES])
# STAGES is a folder for the inner stages that guide the equivalence check.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_OPTIONS ?=
synthesize = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -sdc $(2) -netlist $(3) -stat $(4) \
  $(if $(strip $(5)),-blackbox "$(strip $(5))") -threads $(SYNTH_THREADS) $(SYNTH_OPTIONS) \
  $(if $(8),-stages $(8)) -- $(6) > $(7) 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG) runs one stage script; the stage fails on an SDC line that
# names nothing, since the router only warns of those.
LAYOUT := laypnr
# Options that only laypnr takes, read by the stage scripts.
export LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = $(LAYOUT) -exit $(1) > $(2) 2>&1 && $(call layout_sdc_clean,$(2))
layout_sdc_clean = ! grep -E "STA-[0-9]+\] .*(not found|matches nothing|does nothing)" $(1)

# SIMULATION
SIM := poppy

# EQUIVALENCE
# $(call equivalence,TOP,ODB,RTL FILES,STAGES,FOLDER,CLOCKS,HELD LOW,REMOVED OUTPUTS)
# proves the netlist of a layout database against the RTL. The checker refuses inputs
# in its working folder and paths through links, so it runs in the real folder with
# its inputs one level below. Inputs held low (the scan enable) and outputs that only
# the layout drives (the scan outputs) are named by the caller.
EQUIV := eqcheck
EQUIV_WALL_S ?= 900
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,\
  $(addsuffix _$(vt)_SS_nldm_*.lib.gz,AO INVBUF OA SIMPLE))) $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64))
equivalence = rm -rf $(5) && mkdir -p $(5)/inputs && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(5)/inputs/ref.v \
    --findings $(5)/inputs/ref.findings $(addprefix --remove-port ,$(8)) $(3) > $(5)/ref.log 2>&1 && \
  EQUIV_ODB=$(2) EQUIV_NETLIST=$(5)/inputs/net.v EQUIV_REMOVED="$(8)" \
    $(LAYOUT) -exit tools/equiv_netlist.tcl > $(5)/netlist.log 2>&1 && \
  cp -r $(4) $(5)/inputs/stages && \
  { echo "input_paths:"; \
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
    echo "mode: replace"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "clock: [$$(printf "'%s', " $(6) | sed 's/, $$//')]"; \
    echo "constants: {$$(printf "%s: 0, " $(7) | sed 's/, $$//')}"; \
    echo "hints: ['inputs/stages']"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; } > $(5)/job.yaml && \
  cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > run.log 2>&1

# VERSIONS
tool-versions:
	@$(SYNTH) --version
	@$(LAYOUT) -version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions

# OWN CHECKS
# Command templates for the scripts under scripts/, which name no tool. {files} is a file
# list and {top} the bench module; {script} is a Tcl script for the timer.
CHECK_THREADS ?= 3
CHECK_SIM = $(SIM) sim -f {files} --top {top} --threads $(CHECK_THREADS)
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify
CHECK_TIMER = $(LAYOUT) -exit {script}
