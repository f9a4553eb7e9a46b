# Gate-level simulations of the final netlist in Icarus Verilog; included by the top Makefile

NETLIST        ?= build/sao/final/sao_top.v
SCAN_CHAINS    ?= build/sao/scan_chains.txt
NETSIM_DIR     ?= build/netsim
NETSIM_TIMEOUT ?= 3000
PYTHON         ?= python3

NETSIM_SELFTEST := $(NETSIM_DIR)/selftest

.PHONY: scan-shift scan-shift-selftest reset-xstate reset-xstate-selftest

# Every chain shifted at 10 ns with scan_en high, against the chain report
scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(NETSIM_DIR)/scan_shift --timeout $(NETSIM_TIMEOUT)

# The scan check must reject a clock gate model whose latch opens in the wrong phase, and a
# netlist with the heads of chains 2 and 5 swapped and chain 4 cut down to two flops.
scan-shift-selftest:
	@mkdir -p $(NETSIM_SELFTEST)
	@if $(PYTHON) scripts/cell_models.py $(NETLIST) --break-model ICGx1 --out $(NETSIM_SELFTEST)/broken_models \
	  > $(NETSIM_SELFTEST)/cell_models.log 2>&1; then \
	  echo "[netsim] cell_models.py passed a broken clock gate model"; exit 1; fi
	@grep -q "^FAIL cell model ICGx1_ASAP7_75t_R GCLK" $(NETSIM_SELFTEST)/cell_models.log || \
	  { echo "[netsim] cell_models.py failed without naming the clock gate"; tail -n 5 $(NETSIM_SELFTEST)/cell_models.log; exit 1; }
	@echo "[netsim] cell_models.py rejects the broken clock gate model"
	@if $(PYTHON) scripts/scan_shift.py --fault --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(NETSIM_SELFTEST)/scan_shift --timeout $(NETSIM_TIMEOUT) > $(NETSIM_SELFTEST)/scan_shift.log 2>&1; then \
	  echo "[netsim] scan_shift.py passed the broken chains"; exit 1; fi
	@grep -q "^FAIL chain 2: .*pattern of chain 5 at" $(NETSIM_SELFTEST)/scan_shift.log && \
	  grep -q "^FAIL chain 5: .*pattern of chain 2 at" $(NETSIM_SELFTEST)/scan_shift.log && \
	  grep -q "^FAIL chain 4: length [0-9]* expected, found 2;" $(NETSIM_SELFTEST)/scan_shift.log && \
	  test "$$(grep -c '^PASS chain' $(NETSIM_SELFTEST)/scan_shift.log)" = 5 || \
	  { echo "[netsim] scan_shift.py failed without naming chains 2, 4 and 5 alone"; tail -n 12 $(NETSIM_SELFTEST)/scan_shift.log; exit 1; }
	@echo "[netsim] scan_shift.py rejects the swapped and shortened chains"

# Control outputs known on every cycle from the first reset edge, with no flop or SRAM word initialised
reset-xstate:
	@$(PYTHON) scripts/reset_xstate.py --netlist $(NETLIST) --out $(NETSIM_DIR)/reset_xstate --timeout $(NETSIM_TIMEOUT)

# The four-state check must reject a copy whose m_axis_tvalid comes from a flop that is never reset
reset-xstate-selftest:
	@mkdir -p $(NETSIM_SELFTEST)
	@if $(PYTHON) scripts/reset_xstate.py --fault --netlist $(NETLIST) --out $(NETSIM_SELFTEST)/reset_xstate \
	  --timeout $(NETSIM_TIMEOUT) > $(NETSIM_SELFTEST)/reset_xstate.log 2>&1; then \
	  echo "[netsim] reset_xstate.py passed an unreset m_axis_tvalid"; exit 1; fi
	@grep -q "^FAIL m_axis_tvalid: unknown" $(NETSIM_SELFTEST)/reset_xstate.log || \
	  { echo "[netsim] reset_xstate.py failed without naming m_axis_tvalid"; tail -n 12 $(NETSIM_SELFTEST)/reset_xstate.log; exit 1; }
	@echo "[netsim] reset_xstate.py rejects the unreset m_axis_tvalid"
