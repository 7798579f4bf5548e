# Varazzene-SVOT build. Tool commands live in tools/tools.mk; the flow's
# stages in flow/flow.mk (partition) and flow/cluster.mk (top).

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include flow/*.mk

.PHONY: help ci model-test cases bench lock signoff

help:
	@echo "make ci          checks run by continuous integration"
	@echo "make model-test  reference model tests"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make bench       every testbench run on the RTL"
	@echo "make signoff     every level from RTL to GDS, then sign-off"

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
# Every level from RTL to GDS, a whole sign-off run of the partition and then of the top
# (whose levels check reads the partition's run), the own checks and the IR maps. Each
# step runs even when one before it failed, and the target fails if any did.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1).log 2>&1; \
  status_$(1)=$$?; tail -1 $(BUILD)/signoff_$(1).log

# The top is made in a second call, because make picks the partition's routed views only
# if they exist when it starts; otherwise the top is built on the placed abstract.
signoff:
	$(MAKE) macro-views partition-final
	$(MAKE) cluster-gds cluster-spine
	@$(call signoff_run,svot_partition); $(call signoff_run,svot_cluster); \
	$(MAKE) -k checks ir-maps > $(BUILD)/signoff_checks.log 2>&1; status_checks=$$?; \
	grep -hE "^[a-z_ ]+: (PASS|FAIL)|^ir map: " $(BUILD)/signoff_checks.log; \
	echo "partition sign-off exit $$status_svot_partition, top sign-off exit $$status_svot_cluster, own checks exit $$status_checks"; \
	test $$status_svot_partition -eq 0 -a $$status_svot_cluster -eq 0 -a $$status_checks -eq 0
