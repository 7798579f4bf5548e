# BENCH
# Every run of the bench on the RTL in the simulator, one at a time, and the ten-rays run
# once more with a probe that reads each partition's step count inside the design.
BENCH_BUILD := $(BUILD)/bench
BENCH_PERIOD_NS := 1.111
BENCH_PLUSARGS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/svot_cluster.json'))['bench']['plusargs']))")
bench_sim = $(subst {files},$(1),$(subst {top},svot_cluster_tb,$(CHECK_SIM)))

.PHONY: bench bench-rates bench-mutants

bench:
	mkdir -p $(BENCH_BUILD)
	@status=0; \
	for run in $(BENCH_PLUSARGS); do \
	  name=$$(echo $$run | tr -d + | tr = _); \
	  $(call bench_sim,tb/files.f) $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_BUILD)/$$name.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$name.log; then \
	    echo "bench $$run: PASS"; else echo "bench $$run: FAIL ($(BENCH_BUILD)/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

bench-rates:
	mkdir -p $(BENCH_BUILD)
	{ cat tb/files.f; echo tb/step_rate_probe.sv; } > $(BENCH_BUILD)/probe_files.f
	$(call bench_sim,$(BENCH_BUILD)/probe_files.f) +test=ten_rays +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_BUILD)/ten_rays_probe.log 2>&1
	grep -q "^BENCH PASS" $(BENCH_BUILD)/ten_rays_probe.log
	grep -E "^partition [0-9]|^FIGURE" $(BENCH_BUILD)/ten_rays_probe.log
	grep -q "^FIGURE step_rate_lowest " $(BENCH_BUILD)/ten_rays_probe.log

# Each recipe in tests/cases/mutants plants one surviving mutant in a copy of
# the RTL, and the run named in it must fail.
bench-mutants:
	mkdir -p $(BENCH_BUILD)/mutants
	python3 scripts/bench_mutants.py --simulator '$(CHECK_SIM)' --period $(BENCH_PERIOD_NS) \
	  --out $(BENCH_BUILD)/mutants
