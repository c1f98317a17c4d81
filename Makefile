# Gomphrena-EC build and checks
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= $(shell command -v python3)
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
# RELEASE=1 applies sign-off's release bars to the whole runs of `make signoff`
# (an open item then fails the run); `make release` sets it.
SIGNOFF_RUN_FLAGS := $(if $(RELEASE),--release,)

LEVELS := ec_line gomphrena_ec

.PHONY: test model-test cases lock bench bench-line bench-top signoff signoff-line signoff-top release help

help:
	@echo "make test          the checks that CI runs"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"
	@echo "make release       the same with sign-off's release bars (nothing may be open)"
	@echo "make handoff       the hand-off views of each level under build/handoff"

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench-top:
	$(SIGNOFF) run signoff/gomphrena_ec.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_gomphrena_ec

bench-line:
	$(SIGNOFF) run signoff/ec_line.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_ec_line

bench: bench-top bench-line

-include flow/flow.mk
-include scripts/checks.mk
-include flow/handoff.mk

test: lock model-test bench ci-flow early floorplan-check

# Every level from a clean checkout to GDS, then sign-off and our own checks.
# Each run's verdict is in build/signoff/LEVEL/report.json; the target fails
# if any of them fails.
signoff-line:
	$(MAKE) ec_line-finish
	$(MAKE) ec_line-abstract PARTITION_STAGE=6_final
	$(SIGNOFF) run signoff/ec_line.toml -j $(JOBS) $(SIGNOFF_RUN_FLAGS) --out build/signoff/ec_line

signoff-top: signoff-line
	$(MAKE) gomphrena_ec-eco
	$(SIGNOFF) run signoff/gomphrena_ec.toml -j $(JOBS) $(SIGNOFF_RUN_FLAGS) --out build/signoff/gomphrena_ec

signoff: signoff-top
	$(MAKE) checks

release:
	$(MAKE) signoff RELEASE=1
