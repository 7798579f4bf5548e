# ECO 2 BENCH
# Release 1.4's bench runs on its patched RTL in build/eco2/src. The same bench must
# fail on release 1.3's RTL and on each broken copy of the access error flag in
# tests/cases/broken.
ECO2_BENCH = $(ECO2_BUILD)/bench
ECO2_BENCH_PLUSARGS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/svot_cluster_eco2.json'))['bench']['plusargs']))")
ECO2_RELEASE13 = $(ECO2_BENCH)/release_1_3
ECO2_BROKEN_RUNS := +test=access_error +test=registers

# The file list names rtl/ and tb/ from the project's root; a copy takes them from its folder.
# $(call eco2_file_list,FOLDER,LIST)
eco2_file_list = sed -E 's@^(rtl|tb)/@$(1)/\1/@' $(ECO2_SOURCES)/tb/files.f > $(2)

# $(call eco2_bench_run,LIST,RUN,LOG) leaves PASS, FAIL or NONE in verdict.
eco2_bench_run = $(call bench_sim,$(1)) $$(echo $(2) | tr , ' ') +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1; \
  if grep -q "BENCH FAIL" $(3); then verdict=FAIL; elif grep -q "^BENCH PASS" $(3); then verdict=PASS; \
  else verdict=NONE; fi

.PHONY: bench-eco2 bench-eco2-broken

bench-eco2: eco2-sources
	mkdir -p $(ECO2_BENCH)
	$(call eco2_file_list,$(ECO2_SOURCES),$(ECO2_BENCH)/files.f)
	@status=0; \
	for run in $(ECO2_BENCH_PLUSARGS); do \
	  log=$(ECO2_BENCH)/$$(echo $$run | tr -d + | tr = _).log; \
	  $(call eco2_bench_run,$(ECO2_BENCH)/files.f,$$run,$$log); \
	  if [ $$verdict = PASS ]; then echo "bench-eco2 $$run: PASS"; \
	  else echo "bench-eco2 $$run: FAIL ($$log)"; status=1; fi; \
	done; \
	exit $$status

# Release 1.3's RTL is the frozen RTL with release 1.2's patch alone. A run that ends
# without a verdict does not count as a failure of the bench.
bench-eco2-broken: eco2-sources
	rm -rf $(ECO2_RELEASE13) $(ECO2_BENCH)/broken
	mkdir -p $(ECO2_RELEASE13) $(ECO2_BENCH)/broken
	cp -r rtl $(ECO2_SOURCES)/tb $(ECO2_RELEASE13)/
	patch -p1 -d $(ECO2_RELEASE13) --no-backup-if-mismatch < eco/rtl.patch > $(ECO2_RELEASE13)/patch.log
	$(call eco2_file_list,$(ECO2_RELEASE13),$(ECO2_RELEASE13)/files.f)
	@status=0; failed=""; unsure=""; \
	for run in $(ECO2_BROKEN_RUNS); do \
	  log=$(ECO2_RELEASE13)/$$(echo $$run | tr -d + | tr = _).log; \
	  $(call eco2_bench_run,$(ECO2_RELEASE13)/files.f,$$run,$$log); \
	  if [ $$verdict = FAIL ]; then failed="$$failed $${run#+}"; elif [ $$verdict = NONE ]; then unsure="$$unsure $$log"; fi; \
	done; \
	if [ -n "$$unsure" ]; then echo "broken release_1_3: no verdict ($${unsure# })"; status=1; \
	elif [ -n "$$failed" ]; then echo "broken release_1_3: FAIL as expected ($$(echo $$failed | sed 's/ /, /g'))"; \
	else echo "broken release_1_3: PASS, so the bench misses it ($(ECO2_RELEASE13))"; status=1; fi; \
	python3 scripts/bench_mutants.py --simulator '$(CHECK_SIM)' --period $(BENCH_PERIOD_NS) \
	  --files $(ECO2_SOURCES)/tb/files.f --sources $(ECO2_SOURCES) --recipes tests/cases/broken \
	  --label broken --out $(ECO2_BENCH)/broken || status=1; \
	exit $$status
