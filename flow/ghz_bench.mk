# 1 GHZ BENCH
# The grade runs release 1.4's bench, unchanged, on the patched copy that make ghz-sources
# writes, with the core clock at the grade's period.
GHZ_BENCH = $(GHZ_BUILD)/bench
GHZ_BENCH_PLUSARGS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/svot_cluster_1ghz.json'))['bench']['plusargs']))")
GHZ_POWER_CONFIGS := signoff/svot_partition_1ghz.toml signoff/svot_cluster_1ghz.toml

# The file list names rtl/ and tb/ from the project's root; the copy takes them from its folder.
ghz_file_list = mkdir -p $(GHZ_BENCH) && sed -E 's@^(rtl|tb)/@$(GHZ_SOURCES)/\1/@' $(GHZ_SOURCES)/tb/files.f > $(1)

# $(call ghz_bench_run,LIST,RUN,LOG) leaves PASS, FAIL or NONE in verdict.
ghz_bench_run = $(call bench_sim,$(1)) $$(echo $(2) | tr , ' ') +period_ns=$(GHZ_PERIOD_NS) > $(3) 2>&1; \
  if grep -q "BENCH FAIL" $(3); then verdict=FAIL; elif grep -q "^BENCH PASS" $(3); then verdict=PASS; \
  else verdict=NONE; fi

.PHONY: bench-ghz bench-rates-ghz check-power-window-ghz check-bad-power-window-ghz

# RUNS
# A run that ends without a verdict fails.
bench-ghz: ghz-sources
	$(call ghz_file_list,$(GHZ_BENCH)/files.f)
	@status=0; \
	for run in $(GHZ_BENCH_PLUSARGS); do \
	  log=$(GHZ_BENCH)/$$(echo $$run | tr -d + | tr = _).log; \
	  $(call ghz_bench_run,$(GHZ_BENCH)/files.f,$$run,$$log); \
	  if [ $$verdict = PASS ]; then echo "bench-ghz $$run: PASS"; \
	  elif [ $$verdict = FAIL ]; then echo "bench-ghz $$run: FAIL ($$log)"; status=1; \
	  else echo "bench-ghz $$run: FAIL, no verdict ($$log)"; status=1; fi; \
	done; \
	exit $$status

# STEP RATES
# The ten-rays run with the probe that reads each partition's step count.
bench-rates-ghz: ghz-sources
	$(call ghz_file_list,$(GHZ_BENCH)/probe_files.f)
	echo $(GHZ_SOURCES)/tb/step_rate_probe.sv >> $(GHZ_BENCH)/probe_files.f
	$(call bench_sim,$(GHZ_BENCH)/probe_files.f) +test=ten_rays +period_ns=$(GHZ_PERIOD_NS) \
	  > $(GHZ_BENCH)/ten_rays_probe.log 2>&1
	grep -q "^BENCH PASS" $(GHZ_BENCH)/ten_rays_probe.log
	grep -E "^partition [0-9]|^FIGURE" $(GHZ_BENCH)/ten_rays_probe.log
	grep -q "^FIGURE step_rate_lowest " $(GHZ_BENCH)/ten_rays_probe.log

# POWER WINDOW
# Each configuration's [power] window must lie inside the steady window that the workload
# run measures at the grade's period. The configurations may instead name the bench's
# window figures, and then follow it.
check-power-window-ghz: ghz-sources
	$(call ghz_file_list,$(GHZ_BENCH)/files.f)
	$(call bench_sim,$(GHZ_BENCH)/files.f) +test=workload +period_ns=$(GHZ_PERIOD_NS) \
	  > $(GHZ_BENCH)/power_window_workload.log 2>&1
	python3 scripts/power_window.py $(GHZ_POWER_CONFIGS) --log $(GHZ_BENCH)/power_window_workload.log \
	  --period-ns $(GHZ_PERIOD_NS)

# The 900 MHz grade's window, 2,612 to 5,388 ns, runs past the end of the 1.0 ns bench's.
check-bad-power-window-ghz:
	@$(call must_fail,bad_power_window,python3 scripts/power_window.py tests/cases/power_window_bad/config.toml \
	  --log tests/cases/power_window_bad/bench.txt --period-ns $(GHZ_PERIOD_NS),ns after the bench's window)
