# Varazzene-SVOT build. Tool commands live in tools/tools.mk; the flow's
# stages in flow/flow.mk (partition) and flow/cluster.mk (top).

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include tools/mutant_equiv.mk
# Release 1.4's ECO builds on the spares' layouts, and the grades' rules on the 1 GHz
# grade's, so their includes come last.
-include $(filter-out flow/eco2%.mk flow/ghz%.mk flow/grade%.mk,$(wildcard flow/*.mk)) $(wildcard flow/eco2*.mk) \
  $(wildcard flow/ghz*.mk) $(wildcard flow/grade*.mk)

.PHONY: help ci model-test cases bench lock signoff signoff-layouts handoff handoff-900 handoff-files

help:
	@echo "make ci          checks run by continuous integration"
	@echo "make model-test  reference model tests"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make bench-ghz   every testbench run on release 1.6's RTL, at 1.0 and 1.111 ns"
	@echo "make signoff     both grades from RTL to GDS, then sign-off of every level"
	@echo "make handoff     the 1 GHz grade's views for chip integration in build/handoff_1ghz, after make signoff"
	@echo "make handoff-900 the 900 MHz grade's views in build/handoff, after make signoff"
	@echo "make mutant-proofs  proof of the surviving ray setup mutant, with its bad inputs"
	@echo "every target, by purpose: doc/make_targets.rst"

# MODEL AND CASES
model-test:
	python3 -m pytest -q tests

cases:
	python3 model/gen_cases.py

lock:
	signoff lock

ci:
	bash scripts/ci_checks.sh

# SIGN-OFF
# Both grades of release 1.6 from RTL to GDS, each level with its spares, then a whole
# sign-off run of each level of both grades (a top's levels check reads its partition's
# run), both grades' own checks, IR maps and targets, and the proof of a surviving mutant
# (flow/mutant_proof.mk). Each step runs even when one before it failed, and the target
# fails if any did. The layouts of releases 1.0 to 1.5 and their checks are not part of it.
# The sign-off runs take the release bars (--release), since the grades' targets require
# SIGNOFF PASS with them; a run without them fails those targets.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= --release
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1).log 2>&1; \
  status_$(1)=$$?; tail -1 $(BUILD)/signoff_$(1).log

# Each grade's top is made in a second call, because make picks the partition's routed
# views only if they exist when it starts; otherwise the top is built on the placed abstract.
signoff-layouts:
	$(MAKE) macro-views ghz-sources
	$(MAKE) g900-layouts
	$(MAKE) ghz-layouts

signoff: signoff-layouts
	@$(call signoff_run,svot_partition_900); $(call signoff_run,svot_cluster_900); \
	$(call signoff_run,svot_partition_1ghz); $(call signoff_run,svot_cluster_1ghz); \
	$(MAKE) -k checks-g900 > $(BUILD)/signoff_checks_900.log 2>&1; status_checks_900=$$?; \
	grep -hE "^[a-z_0-9. ]+: (PASS|FAIL)|^ir map: |^target .*: FAIL" $(BUILD)/signoff_checks_900.log; \
	$(MAKE) -k checks-ghz > $(BUILD)/signoff_checks_ghz.log 2>&1; status_checks=$$?; \
	grep -hE "^[a-z_0-9. ]+: (PASS|FAIL)|^ir map: |^target .*: FAIL" $(BUILD)/signoff_checks_ghz.log; \
	$(MAKE) -k -j 4 mutant-proofs > $(BUILD)/signoff_mutant_proofs.log 2>&1; status_proofs=$$?; \
	grep -hE "^(PASS|FAIL) mutant-proof" $(BUILD)/signoff_mutant_proofs.log; \
	echo "900 MHz partition sign-off exit $$status_svot_partition_900, 900 MHz top sign-off exit" \
	  "$$status_svot_cluster_900, 900 MHz own checks exit $$status_checks_900, 1 GHz partition sign-off exit" \
	  "$$status_svot_partition_1ghz, 1 GHz top sign-off exit $$status_svot_cluster_1ghz, 1 GHz own checks exit" \
	  "$$status_checks, mutant proofs exit $$status_proofs"; \
	test $$status_svot_partition_900 -eq 0 -a $$status_svot_cluster_900 -eq 0 -a $$status_checks_900 -eq 0 \
	  -a $$status_svot_partition_1ghz -eq 0 -a $$status_svot_cluster_1ghz -eq 0 -a $$status_checks -eq 0 \
	  -a $$status_proofs -eq 0

# HAND-OFF
# GDS, abstract, netlist, parasitics, Liberty at three corners and the constraints of
# each mode, of both levels, with their checksums, and the list of each level's spare
# cells, after make signoff, whose runs and checks they read: make handoff writes the 1 GHz
# grade's in build/handoff_1ghz, make handoff-900 the 900 MHz grade's in build/handoff.
# The SDC files are written by the timer after it has read the mode's own file on the
# routed layout, so that they source nothing. As for sign-off, the top is made in a second
# call.
HANDOFF := $(BUILD)/handoff
handoff:
	$(MAKE) macro-views ghz-sources
	$(MAKE) ghz-layouts
	$(MAKE) handoff-ghz

handoff-900:
	$(MAKE) macro-views ghz-sources
	$(MAKE) g900-layouts
	$(MAKE) handoff-ghz $(G900_ARGS)

# The routed DEF and database, the voltage tables and IR maps of the virus run, the limits,
# the spare lists and the power and bump tables come from the last make signoff. The
# tables' script fails when one of them is missing or empty, or was made from another
# layout than this one.
HANDOFF_IR := $(ECO2_CHECKS)/ir
HANDOFF_PART := $(SPARES_PART)
HANDOFF_PART_VIEWS := $(SPARES_PART_VIEWS)
HANDOFF_TOP := $(ECO2_BUILD)
HANDOFF_TOP_VIEWS := $(ECO2_VIEWS)
HANDOFF_PART_RUN := $(SIGNOFF_BUILD)/svot_partition-spares
HANDOFF_TOP_RUN := $(SIGNOFF_BUILD)/svot_cluster-eco2
BUMP_PAD_UM := 16
HANDOFF_CHECKS := $(ECO2_CHECKS)
HANDOFF_CHAINS := $(ECO2_CHAINS)
HANDOFF_PART_CONFIG := signoff/$(PART)_spares.toml
HANDOFF_TOP_CONFIG := signoff/$(CLUSTER)_eco2.toml
HANDOFF_PART_SDC_DIR := constraints/$(PART)
HANDOFF_TOP_SDC_DIR := constraints/$(CLUSTER)
HANDOFF_LIMITS_SUFFIX :=
HANDOFF_VIEW_ENV = $(SPARES_VIEW_ENV)
HANDOFF_SPARES = $(foreach level,$(PART) $(CLUSTER),$(HANDOFF_CHECKS)/$(level)_spares.csv)
HANDOFF_LAYOUTS := $(HANDOFF_PART)/final.def $(HANDOFF_PART)/final.odb $(HANDOFF_TOP)/final.def \
  $(HANDOFF_TOP)/final.odb $(HANDOFF_PART)/final.gds $(HANDOFF_TOP)/final.gds $(HANDOFF_PART_VIEWS)/$(PART).lef \
  $(foreach corner,$(PART_CORNERS),$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib) $(HANDOFF_SPARES)
HANDOFF_IR_FILES := $(foreach rail,VDD VSS,$(HANDOFF_PART_RUN)/ir/$(rail).voltage.csv \
  $(HANDOFF_TOP_RUN)/ir/$(rail).voltage.csv) $(foreach level,$(PART) $(CLUSTER),$(foreach rail,VDD VSS,\
  $(HANDOFF_IR)/$(level)_$(rail).png $(HANDOFF_IR)/$(level)_$(rail).csv))
HANDOFF_TABLES = python3 scripts/handoff_tables.py --partition-run $(HANDOFF_PART_RUN) \
  --top-run $(HANDOFF_TOP_RUN) --config $(HANDOFF_PART_CONFIG) --config $(HANDOFF_TOP_CONFIG) \
  --ir-inputs $(HANDOFF_IR)/inputs.sha256 $(addprefix --require ,$(HANDOFF_LAYOUTS) $(HANDOFF_IR_FILES)) \
  --top-layout $(HANDOFF_TOP)/final.def --bumps signoff/$(CLUSTER)_bumps.toml --bump-pad $(BUMP_PAD_UM) \
  --power-table $(HANDOFF)/power.csv --power-settings $(HANDOFF)/power_settings.toml \
  --bump-table $(HANDOFF)/$(CLUSTER)/$(CLUSTER)_bumps.csv

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PART) $(HANDOFF)/$(CLUSTER)
	$(HANDOFF_TABLES)
	cp $(HANDOFF_PART)/final.gds $(HANDOFF)/$(PART)/$(PART).gds
	cp $(addprefix $(HANDOFF_PART_VIEWS)/$(PART),.lef .v .spef) \
	  $(foreach corner,$(PART_CORNERS),$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib) $(HANDOFF)/$(PART)/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/$(CLUSTER)/$(CLUSTER).gds
	cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/$(CLUSTER)/$(CLUSTER).spef
	cp $(addprefix $(HANDOFF_TOP_VIEWS)/$(CLUSTER),.lef .v) \
	  $(foreach corner,slow typical fast,$(HANDOFF_TOP_VIEWS)/$(CLUSTER)_$(corner).lib) $(HANDOFF)/$(CLUSTER)/
	cp $(HANDOFF_PART)/final.def $(HANDOFF)/$(PART)/$(PART).def
	cp $(HANDOFF_PART)/final.odb $(HANDOFF)/$(PART)/$(PART).odb
	cp $(HANDOFF_TOP)/final.def $(HANDOFF)/$(CLUSTER)/$(CLUSTER).def
	cp $(HANDOFF_TOP)/final.odb $(HANDOFF)/$(CLUSTER)/$(CLUSTER).odb
	cp $(HANDOFF_CHAINS) $(HANDOFF)/$(CLUSTER)/$(CLUSTER)_scan_chains.txt
	for level in $(PART) $(CLUSTER); do \
	  cp $(HANDOFF_CHECKS)/$${level}_spares.csv $(HANDOFF)/$$level/$${level}_spares.csv || exit 1; \
	done
	for level in $(PART) $(CLUSTER); do \
	  cp signoff/$${level}$(HANDOFF_LIMITS_SUFFIX).limits.toml $(HANDOFF)/$$level/ || exit 1; \
	  run=$(HANDOFF_PART_RUN); test $$level = $(CLUSTER) && run=$(HANDOFF_TOP_RUN); \
	  for rail in VDD VSS; do \
	    cp $$run/ir/$$rail.voltage.csv $(HANDOFF)/$$level/$${level}_$$rail.voltage.csv && \
	    cp $(HANDOFF_IR)/$${level}_$$rail.png $(HANDOFF)/$$level/$${level}_$${rail}_ir.png && \
	    cp $(HANDOFF_IR)/$${level}_$$rail.csv $(HANDOFF)/$$level/$${level}_$${rail}_ir.csv || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  HANDOFF_SDC=$(HANDOFF_PART_SDC_DIR)/$$mode.sdc HANDOFF_OUT=$(HANDOFF)/$(PART)/$(PART)_$$mode.sdc \
	    PARTITION_BUILD=$(HANDOFF_PART) $(call layout,$(PART_FLOW)/handoff_sdc.tcl,$(HANDOFF)/sdc_$(PART)_$$mode.log) || exit 1; \
	  HANDOFF_SDC=$(HANDOFF_TOP_SDC_DIR)/$$mode.sdc HANDOFF_OUT=$(HANDOFF)/$(CLUSTER)/$(CLUSTER)_$$mode.sdc \
	    CLUSTER_BUILD=$(HANDOFF_TOP) $(HANDOFF_VIEW_ENV) \
	    $(call layout,$(CLUSTER_FLOW)/handoff_sdc.tcl,$(HANDOFF)/sdc_$(CLUSTER)_$$mode.log) || exit 1; \
	done
	! grep -l "/opt/\|at_mean_arrival" $(HANDOFF)/*/*.sdc
	cd $(HANDOFF) && sha256sum power.csv power_settings.toml $(PART)/* $(CLUSTER)/* > MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256
