# SURVIVING MUTANTS
# A mutant that sign-off leaves alive is planted in a copy of the RTL, synthesized as
# the partition is, and proved against the unmutated RTL from reset. The store's reset
# mutant is proved on the store with the read rule and the SLAB_A view of its wrapper,
# because the whole partition was left undecided by the checker.
MUTANT_BUILD = $(BUILD)/mutants
MUTANT_RECIPE := tests/cases/surviving_mutants.txt
MUTANT_SDC := tests/cases/mutant_unit.sdc
MUTANT_EQUIV_THREADS ?= 4
MUTANT_EQUIV_WALL_S ?= 900

STORE_UNIT := ray_state_store_read_rule
STORE_UNIT_RTL := rtl/svot_pkg.sv rtl/svot_step_pkg.sv rtl/clock_gate.sv rtl/ray_state_ram.sv \
  rtl/ray_state_store.sv tests/cases/ray_state_store_read_rule.sv

# $(call mutant_equivalence,TOP,MUTANT,RTL FILES,FOLDER,HELD LOW)
mutant_equivalence = rm -rf $(4) && mkdir -p $(4)/synth $(4)/equiv/inputs && \
  python3 scripts/plant_mutant.py --recipe $(MUTANT_RECIPE) --mutant $(2) --out $(4)/rtl $(3) > $(4)/plant.log && \
  $(call synthesize,$(1),$(MUTANT_SDC),$(4)/synth/$(1).v,$(4)/synth/$(1).stat,,$(addprefix $(4)/rtl/,$(3)),$(4)/synth/synth.log,$(4)/synth/stages) && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(4)/equiv/inputs/ref.v \
    --findings $(4)/equiv/inputs/ref.findings $(3) > $(4)/equiv/ref.log 2>&1 && \
  cp $(4)/synth/$(1).v $(4)/equiv/inputs/net.v && cp -r $(4)/synth/stages $(4)/equiv/inputs/stages && \
  { echo "input_paths:"; \
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
    echo "mode: reset"; \
    echo "reset: {rst_n: 0}"; \
    echo "reset_cycles: 4"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {$$(printf "%s: 0, " $(5) | sed 's/, $$//')}"; \
    echo "hints: ['inputs/stages']"; \
    echo "threads: $(MUTANT_EQUIV_THREADS)"; \
    echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
    echo "report_json: 'report.json'"; \
    echo "trace_vcd: 'difference.vcd'"; \
    echo "log_file: 'eqcheck.log'"; } > $(4)/equiv/job.yaml && \
  cd $$(realpath $(4)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1

mutant-equiv:
	$(call mutant_equivalence,$(STORE_UNIT),reset_store_n_stuck_1_unit,$(STORE_UNIT_RTL),$(MUTANT_BUILD)/reset_store_n_stuck_1,scan_mode)
	@grep -h "Verdict" $(MUTANT_BUILD)/reset_store_n_stuck_1/equiv/run.log

# The setup mutant on ray setup with its queue limit. The checker ends this one with no
# answer (exit 2), so it stays outside mutant-equiv.
SETUP_UNIT := ray_setup_bounded_queue
SETUP_UNIT_RTL := rtl/svot_pkg.sv rtl/svot_step_pkg.sv rtl/clock_gate.sv rtl/ray_setup.sv \
  tests/cases/ray_setup_bounded_queue.sv

mutant-equiv-setup:
	$(call mutant_equivalence,$(SETUP_UNIT),result_valid_stuck_1,$(SETUP_UNIT_RTL),$(MUTANT_BUILD)/result_valid_stuck_1,scan_mode)
	@grep -h "Verdict" $(MUTANT_BUILD)/result_valid_stuck_1/equiv/run.log

.PHONY: mutant-equiv mutant-equiv-setup


# RELEASE 1.4
# The access error mutant is planted in release 1.4's sources. Its set and clear conditions
# exclude each other in every state, so it is proved from any common start state with no
# reset and no settling ticks. Paired registers are no option here: that comparison stays
# undecided on this unit even without a mutant. The register file has a core and an APB
# clock.
ECO2_MUTANT_UNIT := cluster_registers
ECO2_MUTANT_RTL := rtl/svot_pkg.sv rtl/clock_gate.sv rtl/gated_register.sv rtl/sync_cell.sv \
  rtl/stall_counters.sv rtl/cluster_registers.sv
ECO2_MUTANT_CLOCKS := clk pclk

# $(call mutant_equivalence_no_reset,TOP,MUTANT,RTL FILES,FOLDER,SOURCE FOLDER,CLOCKS,HELD LOW)
mutant_equivalence_no_reset = rm -rf $(4) && mkdir -p $(4)/synth $(4)/equiv/inputs && \
  (cd $(5) && python3 $(abspath scripts/plant_mutant.py) --recipe $(abspath $(MUTANT_RECIPE)) --mutant $(2) \
    --out $(abspath $(4))/rtl $(3)) > $(4)/plant.log && \
  $(call synthesize,$(1),$(MUTANT_SDC),$(4)/synth/$(1).v,$(4)/synth/$(1).stat,,$(addprefix $(4)/rtl/,$(3)),$(4)/synth/synth.log,$(4)/synth/stages) && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(MUTANT_EQUIV_THREADS) -o $(4)/equiv/inputs/ref.v \
    --findings $(4)/equiv/inputs/ref.findings $(addprefix $(5)/,$(3)) > $(4)/equiv/ref.log 2>&1 && \
  cp $(4)/synth/$(1).v $(4)/equiv/inputs/net.v && cp -r $(4)/synth/stages $(4)/equiv/inputs/stages && \
  { echo "input_paths:"; \
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
    echo "mode: settled"; \
    echo "settle_ticks: 0"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "clock: [$$(printf "'%s', " $(6) | sed 's/, $$//')]"; \
    echo "control_rule: off"; \
    echo "constants: {$$(printf "%s: 0, " $(7) | sed 's/, $$//')}"; \
    echo "hints: ['inputs/stages']"; \
    echo "threads: $(MUTANT_EQUIV_THREADS)"; \
    echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
    echo "report_json: 'report.json'"; \
    echo "trace_vcd: 'difference.vcd'"; \
    echo "log_file: 'eqcheck.log'"; } > $(4)/equiv/job.yaml && \
  cd $$(realpath $(4)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1

# flow/eco2.mk, which makes the sources, is read after this file, so the prerequisite
# goes in a deferred variable.
mutant-equiv-eco2 mutant-equiv-eco2-bad: SYNTH_THREADS := $(MUTANT_EQUIV_THREADS)
mutant-equiv-eco2 mutant-equiv-eco2-bad: .EXTRA_PREREQS = $(ECO2_SOURCES)/patched.sha1

mutant-equiv-eco2:
	$(call mutant_equivalence_no_reset,$(ECO2_MUTANT_UNIT),access_error_priority_swapped,$(ECO2_MUTANT_RTL),$(MUTANT_BUILD)/access_error_priority_swapped,$(ECO2_SOURCES),$(ECO2_MUTANT_CLOCKS),scan_mode)
	@grep -h "Verdict" $(MUTANT_BUILD)/access_error_priority_swapped/equiv/run.log

# BAD MUTANT
# A mutant that sets the error on a STATUS write instead of clearing it must end in a
# difference (exit 1) with the same job.
mutant-equiv-eco2-bad: MUTANT_RECIPE := tests/cases/nonequivalent_mutants.txt
mutant-equiv-eco2-bad:
	@if ( $(call mutant_equivalence_no_reset,$(ECO2_MUTANT_UNIT),access_error_clear_dropped,$(ECO2_MUTANT_RTL),$(MUTANT_BUILD)/access_error_clear_dropped,$(ECO2_SOURCES),$(ECO2_MUTANT_CLOCKS),scan_mode) ); \
	  then echo "access_error_clear_dropped: the mutant was proved equivalent"; exit 1; \
	  else status=$$?; fi; \
	grep -h "Verdict" $(MUTANT_BUILD)/access_error_clear_dropped/equiv/run.log; \
	test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/access_error_clear_dropped/equiv/run.log || \
	  { echo "access_error_clear_dropped: exit $$status, not a difference"; exit 1; }

.PHONY: mutant-equiv-eco2 mutant-equiv-eco2-bad
