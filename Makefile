# Leadwork-SAO: cases, checks, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CANDIDATES ?= 3
NUM_CORES ?= 4
export NUM_CORES

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_TOP := sao_top
export RTL_FILES RTL_TOP

SIGNOFF_CONFIG := signoff/sao.toml

.PHONY: all cases check-cases test-model lint bench mutants coverage ci signoff

all: place

# Test cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --candidates $(CANDIDATES) --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) tests/gen_cases.py --candidates $(CANDIDATES) --out build/cases
	diff -r -x README.rst tests/cases build/cases

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(RTL_TOP) $(RTL_FILES) models/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sign-off groups while working, each in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

include flow.mk
include tests/metrics.mk
include tests/power.mk
include tests/netlist.mk
include tests/views.mk
include tests/equiv.mk

# Full sign-off: the flow to GDS and views, the sign-off command, then the project's own scripts.
# The scripts run whatever the command's verdict, and the target fails if either failed.
# SIGNOFF_FLAGS=--release applies the release bars in the same run.
SIGNOFF_FLAGS ?=

signoff: flow
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) -k scan-shift reset-xstate power power-selftest metrics metrics-selftest layout-image \
	  views-check views-check-selftest || status=1; \
	exit $$status

# Continuous integration: the function checks and the flow through global placement, side by side
# The mutant runs and the placer share the cores, so the split below keeps both busy on 15.
CI_CORES ?= 10
CI_FLOW_CORES ?= 4

.PHONY: ci-function ci-physical

ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-physical

ci-function: test-model check-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci

ci-physical:
	$(MAKE) NUM_CORES=$(CI_FLOW_CORES) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(SAO_BUILD_DIR)/scan.odb --out build/signoff/early
	$(MAKE) NUM_CORES=$(CI_FLOW_CORES) check-floorplan-selftest check-flow-selftest check-gating check-gating-selftest
