# BENCH OF BOTH GRADES
# The bench with the patches in eco/, on the patched copy that make ghz-sources writes,
# with the core clock at the grade's period. The whole bench runs at both grades' periods,
# 1.0 and 1.111 ns.
GHZ_BENCH = $(GHZ_BUILD)/bench
GHZ_BENCH_PERIODS := 1.0 1.111
# At these periods rst_n rises in either half of pclk (runs/ghz-bench-1.rst), so the STATUS
# write that access_error starts at once begins in each.
GHZ_ACCESS_ERROR_PERIODS := 0.95 0.98 1.0 1.01 1.111 1.2
GHZ_RELEASE13 = $(GHZ_BENCH)/release_1_3
GHZ_BENCH_PLUSARGS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/svot_cluster_1ghz.json'))['bench']['plusargs']))")
GHZ_POWER_CONFIGS = signoff/svot_partition_1ghz.toml signoff/svot_cluster_1ghz.toml

# The file list names rtl/ and tb/ from the project's root; the copy takes them from its folder.
ghz_file_list = mkdir -p $(GHZ_BENCH) && sed -E 's@^(rtl|tb)/@$(GHZ_SOURCES)/\1/@' $(GHZ_SOURCES)/tb/files.f > $(1)

# $(call ghz_bench_run,LIST,RUN,LOG[,PERIOD]) leaves PASS, FAIL or NONE in verdict.
ghz_bench_run = $(call bench_sim,$(1)) $$(echo $(2) | tr , ' ') +period_ns=$(or $(4),$(GHZ_PERIOD_NS)) > $(3) 2>&1; \
  if grep -q "BENCH FAIL" $(3); then verdict=FAIL; elif grep -q "^BENCH PASS" $(3); then verdict=PASS; \
  else verdict=NONE; fi

.PHONY: bench-ghz bench-ghz-access-error bench-ghz-broken check-bad-monitor-ghz bench-rates-ghz \
  check-power-window-ghz check-bad-power-window-ghz

# RUNS
# Every run at each period; a run that ends without a verdict fails. The bench's patches
# touch tb/ alone.
bench-ghz: ghz-sources
	$(call ghz_file_list,$(GHZ_BENCH)/files.f)
	@for patch in eco/tb3.patch eco/tb4.patch; do \
	  if grep '^+++ ' $$patch | grep -v '^+++ b/tb/'; then echo "bench-ghz: FAIL, $$patch touches more than tb/"; exit 1; fi; \
	done
	@status=0; \
	for period in $(GHZ_BENCH_PERIODS); do \
	  for run in $(GHZ_BENCH_PLUSARGS); do \
	    log=$(GHZ_BENCH)/$$(echo $$run | tr -d + | tr = _)_$$period.log; \
	    $(call ghz_bench_run,$(GHZ_BENCH)/files.f,$$run,$$log,$$period); \
	    if [ $$verdict = PASS ]; then echo "bench-ghz $$run $$period ns: PASS"; \
	    elif [ $$verdict = FAIL ]; then echo "bench-ghz $$run $$period ns: FAIL ($$log)"; status=1; \
	    else echo "bench-ghz $$run $$period ns: FAIL, no verdict ($$log)"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# The access_error run wherever rst_n rises against pclk.
bench-ghz-access-error: ghz-sources
	$(call ghz_file_list,$(GHZ_BENCH)/files.f)
	@status=0; \
	for period in $(GHZ_ACCESS_ERROR_PERIODS); do \
	  log=$(GHZ_BENCH)/access_error_$$period.log; \
	  $(call ghz_bench_run,$(GHZ_BENCH)/files.f,+test=access_error,$$log,$$period); \
	  if [ $$verdict = PASS ]; then echo "bench-ghz access_error $$period ns: PASS"; \
	  else echo "bench-ghz access_error $$period ns: FAIL ($$log)"; status=1; fi; \
	done; \
	exit $$status

# BROKEN DESIGNS
# The corrected bench must still fail on release 1.3's RTL (the frozen RTL with release
# 1.2's patch alone, without the flag) and on each broken copy of the flag in
# tests/cases/broken, at both periods. A run that ends without a verdict does not count as
# a failure of the bench.
bench-ghz-broken: ghz-sources
	rm -rf $(GHZ_RELEASE13) $(GHZ_BENCH)/broken_*
	mkdir -p $(GHZ_RELEASE13)
	cp -r rtl $(GHZ_SOURCES)/tb $(GHZ_RELEASE13)/
	patch -p1 -d $(GHZ_RELEASE13) --no-backup-if-mismatch < eco/rtl.patch > $(GHZ_RELEASE13)/patch.log
	sed -E 's@^(rtl|tb)/@$(GHZ_RELEASE13)/\1/@' $(GHZ_SOURCES)/tb/files.f > $(GHZ_RELEASE13)/files.f
	@status=0; \
	for period in $(GHZ_BENCH_PERIODS); do \
	  failed=""; unsure=""; \
	  for run in $(ECO2_BROKEN_RUNS); do \
	    log=$(GHZ_RELEASE13)/$$(echo $$run | tr -d + | tr = _)_$$period.log; \
	    $(call ghz_bench_run,$(GHZ_RELEASE13)/files.f,$$run,$$log,$$period); \
	    if [ $$verdict = FAIL ]; then failed="$$failed $${run#+}"; elif [ $$verdict = NONE ]; then unsure="$$unsure $$log"; fi; \
	  done; \
	  if [ -n "$$unsure" ]; then echo "broken release_1_3 $$period ns: no verdict ($${unsure# })"; status=1; \
	  elif [ -n "$$failed" ]; then echo "broken release_1_3 $$period ns: FAIL as expected ($$(echo $$failed | sed 's/ /, /g'))"; \
	  else echo "broken release_1_3 $$period ns: PASS, so the bench misses it ($(GHZ_RELEASE13))"; status=1; fi; \
	  python3 scripts/bench_mutants.py --simulator '$(CHECK_SIM)' --period $$period \
	    --files $(GHZ_SOURCES)/tb/files.f --sources $(GHZ_SOURCES) --recipes tests/cases/broken \
	    --label "broken $$period ns" --out $(GHZ_BENCH)/broken_$$period || status=1; \
	done; \
	exit $$status

# BAD MONITORS
# The transfer count is seen to fail: a copy of the corrected bench whose monitor takes the
# bus at falling pclk edges again misses the STATUS write that access_error starts as rst_n
# rises, and one that takes only writes' setup phases fails the end-of-run count. Each must
# fail with its own message (the recipe's 'says' line). On release 1.6's RTL that STATUS
# write falls in one low half of pclk at 0.95, 0.98 and 1.2 ns, and not at 1.0 ns.
GHZ_BAD_MONITOR_PERIOD_NS := 0.98
check-bad-monitor-ghz: ghz-sources
	python3 scripts/bench_mutants.py --simulator '$(CHECK_SIM)' --period $(GHZ_BAD_MONITOR_PERIOD_NS) \
	  --files $(GHZ_SOURCES)/tb/files.f --sources $(GHZ_SOURCES) --recipes tests/cases/monitor_bad \
	  --label "bad monitor" --out $(GHZ_BENCH)/monitor_bad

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

# Release 1.4's window of the 900 MHz grade, 2,612 to 5,388 ns, runs past the end of the
# 1.0 ns bench's.
check-bad-power-window-ghz:
	@$(call must_fail,bad_power_window,python3 scripts/power_window.py tests/cases/power_window_bad/config.toml \
	  --log tests/cases/power_window_bad/bench.txt --period-ns $(GHZ_PERIOD_NS),ns after the bench's window)
