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
