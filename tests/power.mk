# Power at TT under full, idle and partial load; included by the top Makefile

NETLIST   ?= build/sao/final/sao_top.v
SPEF      ?= build/sao/final/sao_top.spef
POWER_DIR ?= build/power
POWER_ODB ?=
PYTHON    ?= python3
NUM_CORES ?= 4

POWER_SCRIPT   := scripts/power_loads.py
POWER_WINDOWS  := $(POWER_DIR)/sim/windows.json
POWER_SELFTEST := $(POWER_DIR)/selftest
POWER_ARGS      = --netlist $(NETLIST) --spef $(SPEF) --out $(POWER_DIR) --threads $(NUM_CORES) \
                  $(if $(POWER_ODB),--odb $(POWER_ODB))

.PHONY: power power-selftest

# Gate-level runs of the bench and their activity windows
$(POWER_WINDOWS): $(wildcard $(NETLIST)) tb/sao_tb.sv tb/sao_power_tb.sv $(wildcard models/*.sv) \
                  $(wildcard tests/cases/*.hex) $(POWER_SCRIPT)
	$(PYTHON) $(POWER_SCRIPT) simulate $(POWER_ARGS)

# Writes $(POWER_DIR)/power.rpt; fails when idle is over 15% or partial load over 45% of full load
power: $(POWER_WINDOWS)
	$(PYTHON) $(POWER_SCRIPT) analyze $(POWER_ARGS)

# The check must reject the workload's activity given as the idle run, and a dump read under the wrong scope
power-selftest: $(POWER_WINDOWS)
	@mkdir -p $(POWER_SELFTEST)
	@if $(PYTHON) $(POWER_SCRIPT) analyze $(POWER_ARGS) --loads idle --activity idle=$(POWER_DIR)/sim/full.vcd \
	  --report $(POWER_SELFTEST)/swapped.rpt > $(POWER_SELFTEST)/swapped.log 2>&1; then \
	  echo "[power] the check passed the workload activity given as the idle run"; exit 1; fi
	@grep -q "^FAIL idle share: 100.0% of full load" $(POWER_SELFTEST)/swapped.log || \
	  { echo "[power] the check failed without naming the idle share"; tail -n 20 $(POWER_SELFTEST)/swapped.log; exit 1; }
	@echo "[power] the check rejects the workload activity given as the idle run"
	@if $(PYTHON) $(POWER_SCRIPT) analyze $(POWER_ARGS) --loads full --scope sao_power_tb/bench \
	  --report $(POWER_SELFTEST)/scope.rpt > $(POWER_SELFTEST)/scope.log 2>&1; then \
	  echo "[power] the check passed a dump read under the wrong scope"; exit 1; fi
	@grep -q "^FAIL full annotation" $(POWER_SELFTEST)/scope.log || \
	  { echo "[power] the check failed without naming the annotation"; tail -n 20 $(POWER_SELFTEST)/scope.log; exit 1; }
	@echo "[power] the check rejects a dump read under the wrong scope"
	@awk '{ print } /^\*D_NET/ { net = 1 } net && /^\*END/ { exit }' $(SPEF) > $(POWER_SELFTEST)/one_net.spef
	@if $(PYTHON) $(POWER_SCRIPT) analyze $(POWER_ARGS) --loads full --spef $(POWER_SELFTEST)/one_net.spef \
	  --report $(POWER_SELFTEST)/one_net.rpt > $(POWER_SELFTEST)/one_net.log 2>&1; then \
	  echo "[power] the check passed a SPEF of one net"; exit 1; fi
	@grep -q "^FAIL full parasitics" $(POWER_SELFTEST)/one_net.log || \
	  { echo "[power] the check failed without naming the parasitics"; tail -n 20 $(POWER_SELFTEST)/one_net.log; exit 1; }
	@echo "[power] the check rejects a SPEF of one net"

# Clock power by branch of the clock network, from the per-cell reports of `make power`
BRANCHES_REPORT ?= $(POWER_DIR)/clock_branches.rst

.PHONY: clock-branches tree-estimate
clock-branches:
	$(PYTHON) scripts/clock_branches.py --netlist $(NETLIST) --spef $(SPEF) --power-dir $(POWER_DIR) \
	  --out $(BRANCHES_REPORT)

# Power estimate of a tree-stage or global-route database before routing: its netlist and
# estimated parasitics, the power loads on them and the branch table. The loads' shares are
# judged as in `make power`, and the table is written whatever they give.
ESTIMATE_DB    ?= $(SAO_BUILD_DIR)/cts.odb
ESTIMATE_DIR   ?= build/estimate
ESTIMATE_WIRES ?= placement

tree-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	env $(SAO_ENV) ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_OUT=$(ESTIMATE_DIR) ESTIMATE_WIRES=$(ESTIMATE_WIRES) \
	  $(OPENROAD) -exit flow/tree_estimate.tcl > $(ESTIMATE_DIR)/estimate.log 2>&1 || \
	  { tail -n 20 $(ESTIMATE_DIR)/estimate.log; exit 1; }
	@status=0; \
	$(MAKE) power NETLIST=$(ESTIMATE_DIR)/$(RTL_TOP).v SPEF=$(ESTIMATE_DIR)/$(RTL_TOP).spef \
	  POWER_DIR=$(ESTIMATE_DIR)/power || status=1; \
	$(MAKE) clock-branches NETLIST=$(ESTIMATE_DIR)/$(RTL_TOP).v SPEF=$(ESTIMATE_DIR)/$(RTL_TOP).spef \
	  POWER_DIR=$(ESTIMATE_DIR)/power || status=1; \
	exit $$status
