# Layout metrics of sao_top; included by the top Makefile

METRICS_ODB   ?= build/sao/final/sao_top.odb
METRICS_SPEF  ?= build/sao/final/sao_top.spef
METRICS_START ?= build/sao/floorplan.odb
METRICS_DIR   ?= build/metrics
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4

METRICS_SCRIPT   := scripts/layout_metrics.tcl
METRICS_SELFTEST := $(METRICS_DIR)/selftest
METRICS_TIME     := /usr/bin/time -f '%e s wall, %M kB peak' -o

# $(1) final database, $(2) start database, $(3) SPEF, $(4) output folder
metrics_env = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) OPENROAD=$(OPENROAD) \
  METRICS_ODB=$(1) METRICS_START=$(2) METRICS_SPEF=$(3) METRICS_DIR=$(4)

.PHONY: metrics metrics-selftest

metrics:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/metrics.rpt
	@$(METRICS_TIME) $(METRICS_DIR)/metrics.time env $(call metrics_env,$(METRICS_ODB),$(METRICS_START),$(METRICS_SPEF),$(METRICS_DIR)) \
	  $(OPENROAD) -no_init -exit $(METRICS_SCRIPT) > $(METRICS_DIR)/metrics.log 2>&1; status=$$?; \
	  if [ -s $(METRICS_DIR)/metrics.rpt ]; then cat $(METRICS_DIR)/metrics.rpt; else tail -n 20 $(METRICS_DIR)/metrics.log; fi; \
	  cat $(METRICS_DIR)/metrics.time; \
	  if [ $$status -ne 0 ]; then echo "[metrics] failed, see $(METRICS_DIR)/metrics.log"; exit 1; fi

# The metrics must reject a copy with every cell on SLVT and no clock buffers, a floorplan over
# its utilization, and a final database that is missing.
metrics-selftest:
	@mkdir -p $(METRICS_SELFTEST)
	@rm -f $(METRICS_SELFTEST)/metrics.rpt $(METRICS_SELFTEST)/missing/metrics.rpt
	@env $(call metrics_env,$(METRICS_ODB),$(METRICS_START),$(METRICS_SPEF),$(METRICS_SELFTEST)) METRICS_BAD=$(METRICS_SELFTEST) \
	  $(OPENROAD) -no_init -exit $(METRICS_SCRIPT) > $(METRICS_SELFTEST)/copies.log 2>&1 || \
	  { tail -n 20 $(METRICS_SELFTEST)/copies.log; echo "[metrics] the bad copies could not be written"; exit 1; }
	@grep -h "^bad " $(METRICS_SELFTEST)/copies.log
	@if env $(call metrics_env,$(METRICS_SELFTEST)/final.odb,$(METRICS_SELFTEST)/start.odb,$(METRICS_SELFTEST)/none.spef,$(METRICS_SELFTEST)) \
	  $(OPENROAD) -no_init -exit $(METRICS_SCRIPT) > $(METRICS_SELFTEST)/metrics.log 2>&1; then \
	  echo "[metrics] layout_metrics.tcl passed the bad copies"; exit 1; fi
	@for figure in slvt_share utilization_start clock_tree; do \
	  grep -q "^FAIL $$figure:" $(METRICS_SELFTEST)/metrics.rpt || \
	  { echo "[metrics] layout_metrics.tcl failed without naming $$figure"; tail -n 20 $(METRICS_SELFTEST)/metrics.log; exit 1; }; \
	done
	@grep -h "^FAIL" $(METRICS_SELFTEST)/metrics.rpt
	@if env $(call metrics_env,$(METRICS_SELFTEST)/missing.odb,$(METRICS_START),$(METRICS_SPEF),$(METRICS_SELFTEST)/missing) \
	  $(OPENROAD) -no_init -exit $(METRICS_SCRIPT) > $(METRICS_SELFTEST)/missing.log 2>&1; then \
	  echo "[metrics] layout_metrics.tcl passed a missing database"; exit 1; fi
	@grep -q "^FAIL slvt_share: cannot read" $(METRICS_SELFTEST)/missing/metrics.rpt || \
	  { echo "[metrics] layout_metrics.tcl failed on a missing database without saying so"; exit 1; }
	@grep -h "^FAIL slvt_share" $(METRICS_SELFTEST)/missing/metrics.rpt
	@echo "[metrics] layout_metrics.tcl rejects the bad copies and the missing database"
