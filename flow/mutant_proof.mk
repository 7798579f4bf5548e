# SURVIVING MUTANT PROOF
# The equivalence checker ends with no answer on result_valid_stuck_1 (make
# mutant-equiv-setup), so a miter of ray setup and the mutant behind the ray queue's credit
# limit is proved by model checking instead: ABC merges the registers that the copies share
# (scorr over 8 frames) and proves the miter's one assertion by PDR. Each target fails on a
# counterexample, a time-out or an unparsed log.
PROOF_BUILD = $(BUILD)/mutant_proof
# Release 1.6's RTL, as make ghz-sources patches it for both grades.
PROOF_SOURCES = $(BUILD)/ghz/src
PROOF_RECIPE := tests/cases/surviving_mutants_1_6.txt
PROOF_MITER := tests/cases/ray_setup_mutant_miter.sv
PROOF_WRAPPER := tests/cases/ray_setup_bounded_queue.sv
PROOF_PDR_S ?= 1200
PROOF_INPUTS := $(PROOF_MITER) $(PROOF_WRAPPER) $(PROOF_RECIPE) $(BUILD)/ghz/src/patched.sha1 \
  scripts/gate_to_enable.py scripts/plant_mutant.py flow/mutant_proof.mk
NO_CREDIT_LIMIT := s/assign ray_valid = ray_offer \&\& (queued != COUNT_BITS'(RAY_QUEUE_DEPTH));/assign ray_valid = ray_offer;/

# $(call mutant_proof,FOLDER,SED ON BOTH WRAPPERS,READ_SLANG DEFINES)
mutant_proof = rm -rf $(1) && mkdir -p $(1)/model && \
  (cd $(PROOF_SOURCES) && python3 $(CURDIR)/scripts/plant_mutant.py --recipe $(CURDIR)/$(PROOF_RECIPE) \
    --mutant result_valid_stuck_1 --out $(abspath $(1))/planted rtl/ray_setup.sv) > $(1)/plant.log && \
  python3 scripts/gate_to_enable.py $(PROOF_SOURCES)/rtl/ray_setup.sv $(1)/model/ray_setup.sv > $(1)/model.log && \
  python3 scripts/gate_to_enable.py $(1)/planted/rtl/ray_setup.sv $(1)/model/mutant.sv >> $(1)/model.log && \
  sed 's/^module ray_setup$$/module ray_setup_mutant/' $(1)/model/mutant.sv > $(1)/model/ray_setup_mutant.sv && \
  grep -q '^module ray_setup_mutant$$' $(1)/model/ray_setup_mutant.sv && \
  sed "$(2)" $(PROOF_WRAPPER) > $(1)/model/bounded_queue.sv && \
  sed -e 's/^module ray_setup_bounded_queue$$/module ray_setup_bounded_queue_mutant/' \
    -e 's/^  ray_setup u_ray_setup (/  ray_setup_mutant u_ray_setup (/' $(1)/model/bounded_queue.sv \
    > $(1)/model/bounded_queue_mutant.sv && \
  grep -q '^  ray_setup_mutant u_ray_setup (' $(1)/model/bounded_queue_mutant.sv && \
  { echo "read_slang $(3) --top ray_setup_mutant_miter $(PROOF_SOURCES)/rtl/svot_pkg.sv $(PROOF_SOURCES)/rtl/svot_step_pkg.sv \
      $(1)/model/ray_setup.sv $(1)/model/ray_setup_mutant.sv $(1)/model/bounded_queue.sv \
      $(1)/model/bounded_queue_mutant.sv $(PROOF_MITER)"; \
    echo "prep -top ray_setup_mutant_miter"; echo "flatten"; \
    echo "setundef -zero -init"; echo "opt -full"; echo "async2sync"; echo "formalff -clk2ff"; \
    echo "setundef -undriven -anyseq"; echo "opt -fast"; echo "techmap"; echo "opt -fast"; \
    echo "simplemap"; echo "dffunmap"; echo "aigmap"; echo "opt_clean"; echo "stat"; \
    echo "write_aiger -zinit -B $(1)/miter.aig"; } > $(1)/model.ys && \
  yosys -q -l $(1)/yosys.log $(1)/model.ys > /dev/null 2>&1 && \
  yosys-abc -c "read_aiger $(1)/miter.aig; print_stats; strash; scorr -F 8; print_stats; dc2; \
    pdr -T $(PROOF_PDR_S); print_status" > $(1)/abc.log 2>&1; \
  grep -a "i/o\|Property\|asserted\|Status" $(1)/abc.log | sed 's/\x1b\[[0-9;]*m//g'

mutant-proof-setup: $(PROOF_INPUTS)
	@$(call mutant_proof,$(PROOF_BUILD)/result_valid_stuck_1,,)
	@grep -aq '^Property proved' $(PROOF_BUILD)/result_valid_stuck_1/abc.log && \
	  grep -aq '^Status = 1 ' $(PROOF_BUILD)/result_valid_stuck_1/abc.log && \
	  echo "PASS mutant-proof-setup: result_valid_stuck_1 equal to ray setup from reset" || \
	  { echo "FAIL mutant-proof-setup: no proof (log: $(PROOF_BUILD)/result_valid_stuck_1/abc.log)"; exit 1; }

mutant-proof-setup-bad: $(PROOF_INPUTS)
	@$(call mutant_proof,$(PROOF_BUILD)/no_credit_limit,$(NO_CREDIT_LIMIT),)
	@! grep -q "queued != COUNT_BITS" $(PROOF_BUILD)/no_credit_limit/model/bounded_queue.sv && \
	  grep -aq '^Status = 0 ' $(PROOF_BUILD)/no_credit_limit/abc.log && \
	  echo "PASS mutant-proof-setup-bad: counterexample without the credit limit, as expected" || \
	  { echo "FAIL mutant-proof-setup-bad: no counterexample (log: $(PROOF_BUILD)/no_credit_limit/abc.log)"; exit 1; }

mutant-proof-setup-reach: $(PROOF_INPUTS)
	@$(call mutant_proof,$(PROOF_BUILD)/reach,,-D REACH_CHECK)
	@grep -aq '^Status = 0 ' $(PROOF_BUILD)/reach/abc.log && \
	  echo "PASS mutant-proof-setup-reach: setup_load rises after a reset, as expected" || \
	  { echo "FAIL mutant-proof-setup-reach: no counterexample (log: $(PROOF_BUILD)/reach/abc.log)"; exit 1; }

# BAD INPUTS
# Without the credit limit a queue overrun shows the mutant, and the REACH_CHECK claim that
# setup_load never rises after a reset is false, so both must end in a counterexample. The
# clock gate model must refuse a gate that drives two register blocks.
mutant-proof-model-bad: scripts/gate_to_enable.py $(BUILD)/ghz/src/patched.sha1
	@mkdir -p $(PROOF_BUILD)/model_bad
	@sed 's/always_ff @(posedge operand_clk)/always_ff @(posedge select_clk)/' $(PROOF_SOURCES)/rtl/ray_setup.sv \
	  > $(PROOF_BUILD)/model_bad/two_blocks.sv
	@if python3 scripts/gate_to_enable.py $(PROOF_BUILD)/model_bad/two_blocks.sv $(PROOF_BUILD)/model_bad/out.sv \
	  > $(PROOF_BUILD)/model_bad/run.log 2>&1; then \
	  echo "FAIL mutant-proof-model-bad: a gate with two register blocks was taken"; exit 1; fi
	@grep -q "select_clk drives 2 register blocks" $(PROOF_BUILD)/model_bad/run.log && \
	  echo "PASS mutant-proof-model-bad: a gate with two register blocks is refused" || \
	  { echo "FAIL mutant-proof-model-bad: $$(cat $(PROOF_BUILD)/model_bad/run.log)"; exit 1; }

mutant-proofs: mutant-proof-setup mutant-proof-setup-bad mutant-proof-setup-reach mutant-proof-model-bad

.PHONY: mutant-proof-setup mutant-proof-setup-bad mutant-proof-setup-reach mutant-proof-model-bad mutant-proofs
