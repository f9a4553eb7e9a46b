# Read-back of the views for chip integration; included by the top Makefile

VIEWS_DIR   ?= build/sao/final
VIEWS_CHECK ?= build/views_check
PYTHON      ?= python3
NUM_CORES   ?= 4

VIEWS_SCRIPT   := scripts/views_check.py
VIEWS_SELFTEST := $(VIEWS_CHECK)/selftest
VIEWS_ARGS      = --top $(RTL_TOP) --threads $(NUM_CORES)

# A bad copy of the views: links to every file but the one that the recipe then writes
# $(1) folder
views_copy = rm -rf $(1) && mkdir -p $(1) && for file in $(abspath $(VIEWS_DIR))/*; do ln -s $$file $(1)/; done

.PHONY: views-check views-check-selftest

# Plain OpenSTA per corner and mode against the database, the Liberty views in a wrapper, and
# the abstract, netlists, SDC and SPEF as read
views-check:
	@$(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --views $(VIEWS_DIR) --out $(VIEWS_CHECK)

# The check must reject an abstract without its supply pins or with a statement it does not know,
# an SDC with one budget changed or with a sourced file, the function mode's Liberty view in
# place of the shift mode's, and a missing Liberty view.
views-check-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	@$(call views_copy,$(VIEWS_SELFTEST)/no_supply)
	@rm $(VIEWS_SELFTEST)/no_supply/$(RTL_TOP).lef
	@awk '/^  PIN V(DD|SS)$$/ { skip = 1 } !skip { print } /^  END V(DD|SS)$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/$(RTL_TOP).lef > $(VIEWS_SELFTEST)/no_supply/$(RTL_TOP).lef
	@! cmp -s $(VIEWS_DIR)/$(RTL_TOP).lef $(VIEWS_SELFTEST)/no_supply/$(RTL_TOP).lef || \
	  { echo "[views] the abstract has no supply pins to remove"; exit 1; }
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --skip-timing --views $(VIEWS_SELFTEST)/no_supply \
	  --out $(VIEWS_SELFTEST)/no_supply.out > $(VIEWS_SELFTEST)/no_supply.log 2>&1; then \
	  echo "[views] the check passed an abstract without supply pins"; exit 1; fi
	@grep -q "^FAIL lef supply pins: VDD has no POWER pin; VSS has no GROUND pin" $(VIEWS_SELFTEST)/no_supply.log || \
	  { echo "[views] the check failed without naming the supply pins"; tail -n 20 $(VIEWS_SELFTEST)/no_supply.log; exit 1; }
	@echo "[views] the check rejects an abstract without supply pins"
	@$(call views_copy,$(VIEWS_SELFTEST)/unknown_statement)
	@rm $(VIEWS_SELFTEST)/unknown_statement/$(RTL_TOP).lef
	@sed 's/^  CLASS BLOCK ;$$/&\n  DENSITY ;/' $(VIEWS_DIR)/$(RTL_TOP).lef > $(VIEWS_SELFTEST)/unknown_statement/$(RTL_TOP).lef
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --skip-timing --views $(VIEWS_SELFTEST)/unknown_statement \
	  --out $(VIEWS_SELFTEST)/unknown_statement.out > $(VIEWS_SELFTEST)/unknown_statement.log 2>&1; then \
	  echo "[views] the check passed an abstract with an unknown statement"; exit 1; fi
	@grep -q "^FAIL lef: .*line 11: unparsed statement DENSITY" $(VIEWS_SELFTEST)/unknown_statement.log || \
	  { echo "[views] the check failed without naming the unknown statement"; tail -n 20 $(VIEWS_SELFTEST)/unknown_statement.log; exit 1; }
	@echo "[views] the check rejects an abstract with an unknown statement"
	@$(call views_copy,$(VIEWS_SELFTEST)/budget)
	@rm $(VIEWS_SELFTEST)/budget/$(RTL_TOP)_func.sdc
	@sed 's/^set_input_delay 375\.0000 \(.*-max.*{s_axis_tdata\[5\]}\]\)$$/set_input_delay 300.0000 \1/' \
	  $(VIEWS_DIR)/$(RTL_TOP)_func.sdc > $(VIEWS_SELFTEST)/budget/$(RTL_TOP)_func.sdc
	@! cmp -s $(VIEWS_DIR)/$(RTL_TOP)_func.sdc $(VIEWS_SELFTEST)/budget/$(RTL_TOP)_func.sdc || \
	  { echo "[views] the SDC has no 375 ps budget on s_axis_tdata[5] to change"; exit 1; }
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --modes func --corners slow --skip-wrapper --views $(VIEWS_SELFTEST)/budget \
	  --out $(VIEWS_SELFTEST)/budget.out > $(VIEWS_SELFTEST)/budget.log 2>&1; then \
	  echo "[views] the check passed an SDC with a budget changed"; exit 1; fi
	@grep -q "^FAIL timing func slow: .*func slow s_axis_tdata\[5\] setup" $(VIEWS_SELFTEST)/budget.log || \
	  { echo "[views] the check failed without naming s_axis_tdata[5]"; tail -n 20 $(VIEWS_SELFTEST)/budget.log; exit 1; }
	@echo "[views] the check rejects an SDC with the budget of s_axis_tdata[5] changed"
	@$(call views_copy,$(VIEWS_SELFTEST)/sourced)
	@rm $(VIEWS_SELFTEST)/sourced/$(RTL_TOP)_shift.sdc
	@{ echo "source constraints/sao_ports.sdc"; cat $(VIEWS_DIR)/$(RTL_TOP)_shift.sdc; } > $(VIEWS_SELFTEST)/sourced/$(RTL_TOP)_shift.sdc
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --skip-timing --views $(VIEWS_SELFTEST)/sourced \
	  --out $(VIEWS_SELFTEST)/sourced.out > $(VIEWS_SELFTEST)/sourced.log 2>&1; then \
	  echo "[views] the check passed an SDC that sources a file"; exit 1; fi
	@grep -q "^FAIL sdc shift: line 1: unparsed command source" $(VIEWS_SELFTEST)/sourced.log || \
	  { echo "[views] the check failed without naming the sourced file"; tail -n 20 $(VIEWS_SELFTEST)/sourced.log; exit 1; }
	@echo "[views] the check rejects an SDC that sources a file"
	@$(call views_copy,$(VIEWS_SELFTEST)/func_as_shift)
	@rm $(VIEWS_SELFTEST)/func_as_shift/$(RTL_TOP)_shift_slow.lib
	@cp $(VIEWS_DIR)/$(RTL_TOP)_slow.lib $(VIEWS_SELFTEST)/func_as_shift/$(RTL_TOP)_shift_slow.lib
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --skip-timing --views $(VIEWS_SELFTEST)/func_as_shift \
	  --out $(VIEWS_SELFTEST)/func_as_shift.out > $(VIEWS_SELFTEST)/func_as_shift.log 2>&1; then \
	  echo "[views] the check passed the function mode's view as the shift mode's"; exit 1; fi
	@grep -q "^FAIL liberty shift slow: .*scan_en lacks hold_rising, setup_rising" $(VIEWS_SELFTEST)/func_as_shift.log || \
	  { echo "[views] the check failed without naming scan_en's arcs"; tail -n 20 $(VIEWS_SELFTEST)/func_as_shift.log; exit 1; }
	@echo "[views] the check rejects the function mode's view given as the shift mode's"
	@$(call views_copy,$(VIEWS_SELFTEST)/missing)
	@rm $(VIEWS_SELFTEST)/missing/$(RTL_TOP)_typical.lib
	@if $(PYTHON) $(VIEWS_SCRIPT) $(VIEWS_ARGS) --views $(VIEWS_SELFTEST)/missing \
	  --out $(VIEWS_SELFTEST)/missing.out > $(VIEWS_SELFTEST)/missing.log 2>&1; then \
	  echo "[views] the check passed a missing Liberty view"; exit 1; fi
	@grep -q "^FAIL files: missing $(RTL_TOP)_typical.lib" $(VIEWS_SELFTEST)/missing.log || \
	  { echo "[views] the check failed without naming the missing view"; tail -n 20 $(VIEWS_SELFTEST)/missing.log; exit 1; }
	@echo "[views] the check rejects a missing Liberty view"
