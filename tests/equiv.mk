# Proofs for mutants that no port-level test can tell from the RTL; included by the top Makefile

EQUIV_DIR  ?= build/equiv
EQUIV_JOBS ?= $(NUM_CORES)
PYTHON     ?= python3

.PHONY: equiv equiv-selftest equiv-open

# The proved survivors of the last mutant draw, and the evaluator's cost range they rest on
equiv:
	@$(PYTHON) tests/equiv/prove.py --jobs $(EQUIV_JOBS) --out $(EQUIV_DIR)

# Copies that differ from the RTL must be refuted, by each kind of proof
equiv-selftest:
	@$(PYTHON) tests/equiv/prove.py --group differ --jobs $(EQUIV_JOBS) --out $(EQUIV_DIR)/selftest

# The window order that select-cr-band assumes, still undecided after about 70 minutes
equiv-open:
	@$(PYTHON) tests/equiv/prove.py --group open --jobs $(EQUIV_JOBS) --out $(EQUIV_DIR)/open
