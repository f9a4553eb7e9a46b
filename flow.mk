# Physical flow of sao_top on ASAP7; included by the top Makefile

RTL_TOP       ?= sao_top
SAO_BUILD_DIR ?= build/sao
NUM_CORES     ?= 4
FLOW_HOME     ?= /opt/orfs/flow
YOSYS         ?= yosys
OPENROAD      ?= openroad

SAO_LOG_DIR   := $(SAO_BUILD_DIR)/logs
SAO_NETLIST   := $(SAO_BUILD_DIR)/synth/$(RTL_TOP).v
SAO_SETTINGS  := flow/settings.tcl flow/load.tcl
SAO_SDC       := $(wildcard constraints/*.sdc)
SAO_ENV       := BUILD_DIR=$(SAO_BUILD_DIR) RTL_TOP=$(RTL_TOP) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
SAO_TIME      := /usr/bin/time -f '%e s wall, %M kB peak' -o

# Run one stage; on failure the end of its log is shown
# $(1) stage name, $(2) command
define sao_run
	@mkdir -p $(SAO_LOG_DIR)
	@echo "[sao] $(1)"
	@$(SAO_TIME) $(SAO_LOG_DIR)/$(1).time env $(SAO_ENV) $(2) > $(SAO_LOG_DIR)/$(1).log 2>&1 || \
	  { tail -n 30 $(SAO_LOG_DIR)/$(1).log; echo "[sao] $(1) failed, see $(SAO_LOG_DIR)/$(1).log"; exit 1; }
	@cat $(SAO_LOG_DIR)/$(1).time
endef

.PHONY: synth floorplan pdn place cts grt route skew eco finish gds views flow clock-report layout-image FORCE
.DELETE_ON_ERROR:

SAO_STAMP_DIR := $(SAO_BUILD_DIR)/stamps
SAO_FINAL     := $(SAO_BUILD_DIR)/final
SAO_CORNERS   := flow/load_corners.tcl flow/settings.tcl flow/rc.tcl
SAO_VIEW_CORNERS := slow fast typical
SAO_VIEW_MODES   := func shift
SAO_VIEWS     := $(foreach corner,$(SAO_VIEW_CORNERS),$(SAO_FINAL)/$(RTL_TOP)_$(corner).lib \
                   $(SAO_FINAL)/$(RTL_TOP)_shift_$(corner).lib) \
                 $(foreach mode,$(SAO_VIEW_MODES),$(SAO_FINAL)/$(RTL_TOP)_$(mode).sdc) \
                 $(SAO_FINAL)/$(RTL_TOP)_physical.v

synth: $(SAO_NETLIST)
floorplan: $(SAO_BUILD_DIR)/floorplan.odb
pdn: $(SAO_BUILD_DIR)/pdn.odb
place: $(SAO_BUILD_DIR)/placed.odb
cts: $(SAO_BUILD_DIR)/cts.odb
grt: $(SAO_BUILD_DIR)/grt.odb
route: $(SAO_BUILD_DIR)/route.odb
skew: $(SAO_BUILD_DIR)/skew.odb
eco: $(SAO_BUILD_DIR)/eco.odb
finish: $(SAO_FINAL)/$(RTL_TOP).odb
gds: $(SAO_FINAL)/$(RTL_TOP).gds
views: $(SAO_VIEWS)
flow: gds views

# Stage inputs by content
# A stage runs again when the content of its scripts or of an earlier stage's inputs changes,
# not their dates, so that a fresh checkout keeps the databases in the build folder.
# $(1) stage, $(2) input files, $(3) earlier stage
define sao_stamp
$(SAO_STAMP_DIR)/$(1).sha: FORCE $(if $(3),$(SAO_STAMP_DIR)/$(3).sha)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) $(if $(3),$(SAO_STAMP_DIR)/$(3).sha) | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call sao_stamp,synth,$(RTL_FILES) flow/synth.tcl flow/reset_enable_flops.v flow/settings.tcl,))
$(eval $(call sao_stamp,floorplan,flow/floorplan.tcl $(SAO_SETTINGS),synth))
$(eval $(call sao_stamp,pdn,flow/pdn.tcl $(SAO_SETTINGS),floorplan))
$(eval $(call sao_stamp,place_global,flow/place_global.tcl flow/rc.tcl $(SAO_SDC) $(SAO_SETTINGS),pdn))
$(eval $(call sao_stamp,scan_stitch,flow/scan_stitch.tcl $(SAO_SETTINGS),place_global))
$(eval $(call sao_stamp,place,flow/place.tcl flow/rc.tcl flow/layout_image.py $(SAO_SDC) $(SAO_SETTINGS),scan_stitch))
$(eval $(call sao_stamp,cts,flow/cts.py flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/leaf_split.tcl flow/cts_repair.tcl \
  flow/clock_route_settings.tcl $(SAO_CORNERS) $(SAO_SDC),place))
$(eval $(call sao_stamp,grt,flow/global_route.tcl flow/clock_route_settings.tcl $(SAO_CORNERS) $(SAO_SDC),cts))
$(eval $(call sao_stamp,route,flow/detail_route.tcl $(SAO_CORNERS) $(SAO_SDC),grt))
$(eval $(call sao_stamp,eco,flow/route_rc.tcl flow/eco.sh flow/eco.tcl flow/port_registers.tcl $(SAO_CORNERS) $(SAO_SDC),route))
$(eval $(call sao_stamp,skew,flow/port_skew.tcl flow/port_registers.tcl $(SAO_CORNERS) $(SAO_SDC),eco))
$(eval $(call sao_stamp,finish,flow/finish.tcl $(SAO_CORNERS),skew))
$(eval $(call sao_stamp,gds,flow/gds.py,finish))
$(eval $(call sao_stamp,views,flow/views.tcl flow/views_func.sdc flow/views_shift.sdc flow/views_mode.tcl flow/views_layout.tcl \
  flow/port_slack.tcl flow/load.tcl $(SAO_CORNERS) $(SAO_SDC),finish))

$(SAO_NETLIST): $(SAO_STAMP_DIR)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "[sao] RTL_FILES is empty"; exit 1; }
	$(call sao_run,synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(SAO_LOG_DIR)/synth.yosys.log -c flow/synth.tcl)

$(SAO_BUILD_DIR)/floorplan.odb: $(SAO_STAMP_DIR)/floorplan.sha | $(SAO_NETLIST)
	$(call sao_run,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(SAO_BUILD_DIR)/pdn.odb: $(SAO_STAMP_DIR)/pdn.sha | $(SAO_BUILD_DIR)/floorplan.odb
	$(call sao_run,pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(SAO_BUILD_DIR)/place_global.odb: $(SAO_STAMP_DIR)/place_global.sha | $(SAO_BUILD_DIR)/pdn.odb
	$(call sao_run,place_global,$(OPENROAD) -no_init -exit flow/place_global.tcl)

$(SAO_BUILD_DIR)/scan.odb: $(SAO_STAMP_DIR)/scan_stitch.sha | $(SAO_BUILD_DIR)/place_global.odb
	$(call sao_run,scan_stitch,$(OPENROAD) -no_init -exit flow/scan_stitch.tcl)

$(SAO_BUILD_DIR)/placed.odb: $(SAO_STAMP_DIR)/place.sha | $(SAO_BUILD_DIR)/scan.odb
	$(call sao_run,place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(SAO_BUILD_DIR)/cts.odb: $(SAO_STAMP_DIR)/cts.sha | $(SAO_BUILD_DIR)/placed.odb
	$(call sao_run,cts,$(OPENROAD) -python -exit flow/cts.py)
	$(call sao_run,cts_repair,$(OPENROAD) -no_init -exit flow/cts_repair.tcl)

$(SAO_BUILD_DIR)/grt.odb: $(SAO_STAMP_DIR)/grt.sha | $(SAO_BUILD_DIR)/cts.odb
	$(call sao_run,grt,$(OPENROAD) -no_init -exit flow/global_route.tcl)

$(SAO_BUILD_DIR)/route.odb: $(SAO_STAMP_DIR)/route.sha | $(SAO_BUILD_DIR)/grt.odb
	$(call sao_run,route,$(OPENROAD) -no_init -exit flow/detail_route.tcl)

$(SAO_BUILD_DIR)/eco.odb: $(SAO_STAMP_DIR)/eco.sha | $(SAO_BUILD_DIR)/route.odb
	$(call sao_run,route_rc,$(OPENROAD) -no_init -exit flow/route_rc.tcl)
	$(call sao_run,eco,OPENROAD=$(OPENROAD) sh flow/eco.sh)

$(SAO_BUILD_DIR)/skew.odb: $(SAO_STAMP_DIR)/skew.sha | $(SAO_BUILD_DIR)/eco.odb
	$(call sao_run,port_skew,$(OPENROAD) -no_init -exit flow/port_skew.tcl)

$(SAO_FINAL)/$(RTL_TOP).odb: $(SAO_STAMP_DIR)/finish.sha | $(SAO_BUILD_DIR)/skew.odb
	$(call sao_run,finish,$(OPENROAD) -no_init -exit flow/finish.tcl)

SAO_GDS_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,128x64 64x64 32x46,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_$(macro).lef)
SAO_GDS_CELLS = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(SAO_FINAL)/$(RTL_TOP).gds: $(SAO_STAMP_DIR)/gds.sha | $(SAO_FINAL)/$(RTL_TOP).odb
	$(call sao_run,gds,klayout -zz -r flow/gds.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd "lefs=$(SAO_GDS_LEFS)" -rd "gds_files=$(SAO_GDS_CELLS)" -rd "black_boxes=fakeregfile_.*" \
	  -rd def_file=$(SAO_FINAL)/$(RTL_TOP).def -rd top_name=$(RTL_TOP) -rd out_file=$@)

# Views for chip integration: Liberty by mode and corner, constraints by mode with the database's
# slack, the netlist with physical cells and the parasitics by corner. The Liberty views take
# their input slews from their mode's session. The function mode's views keep the plain names.
$(foreach corner,$(SAO_VIEW_CORNERS),$(SAO_FINAL)/$(RTL_TOP)_shift_$(corner).lib): \
  $(SAO_FINAL)/$(RTL_TOP)_shift_%.lib: $(SAO_STAMP_DIR)/views.sha $(SAO_FINAL)/$(RTL_TOP)_shift.sdc | $(SAO_FINAL)/$(RTL_TOP).odb
	$(call sao_run,views_shift_$*,MODE=shift CORNER=$* $(OPENROAD) -no_init -exit flow/views.tcl)

$(foreach corner,$(SAO_VIEW_CORNERS),$(SAO_FINAL)/$(RTL_TOP)_$(corner).lib): \
  $(SAO_FINAL)/$(RTL_TOP)_%.lib: $(SAO_STAMP_DIR)/views.sha $(SAO_FINAL)/$(RTL_TOP)_func.sdc | $(SAO_FINAL)/$(RTL_TOP).odb
	$(call sao_run,views_$*,MODE=func CORNER=$* $(OPENROAD) -no_init -exit flow/views.tcl)

$(SAO_FINAL)/$(RTL_TOP)_%.sdc: $(SAO_STAMP_DIR)/views.sha | $(SAO_FINAL)/$(RTL_TOP).odb
	$(call sao_run,views_$*,MODE=$* CORNER="$(SAO_VIEW_CORNERS)" $(OPENROAD) -no_init -exit flow/views_mode.tcl)

$(SAO_FINAL)/$(RTL_TOP)_physical.v: $(SAO_STAMP_DIR)/views.sha | $(SAO_FINAL)/$(RTL_TOP).odb
	$(call sao_run,views_layout,CORNER="$(SAO_VIEW_CORNERS)" $(OPENROAD) -no_init -exit flow/views_layout.tcl)

# Picture of the final layout: cell outlines, M4 pins and wires, and the M7 straps
layout-image: $(SAO_FINAL)/$(RTL_TOP).png
$(SAO_FINAL)/$(RTL_TOP).png: $(SAO_FINAL)/$(RTL_TOP).odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd design=$(SAO_FINAL)/$(RTL_TOP).def -rd "lefs=$(SAO_GDS_LEFS)" -rd image=$@

# Clock-pin slew and port-register arrival of the final layout, one corner a session
clock-report: $(SAO_FINAL)/$(RTL_TOP).odb
	@mkdir -p $(SAO_BUILD_DIR)/reports
	@for corner in typical slow fast; do \
	  env $(SAO_ENV) CORNER=$$corner CLOCK_ODB=$(SAO_FINAL)/$(RTL_TOP).odb CLOCK_SPEF=$(SAO_FINAL)/$(RTL_TOP).spef \
	    CLOCK_REPORT=$(SAO_BUILD_DIR)/reports/clock_$$corner.rpt $(OPENROAD) -no_init -exit flow/clock_report.tcl \
	    > $(SAO_LOG_DIR)/clock_report_$$corner.log 2>&1 || { tail -n 20 $(SAO_LOG_DIR)/clock_report_$$corner.log; exit 1; }; \
	  head -n 2 $(SAO_BUILD_DIR)/reports/clock_$$corner.rpt; grep "farthest" $(SAO_BUILD_DIR)/reports/clock_$$corner.rpt; \
	done

# Clock arrival by branch and hold cells by branch pair of one database; TABLES_SPEF empty
# estimates the wires from placement
TABLES_ODB    ?= $(SAO_FINAL)/$(RTL_TOP).odb
TABLES_SPEF   ?= $(SAO_FINAL)/$(RTL_TOP).spef
TABLES_REPORT ?= $(SAO_BUILD_DIR)/reports/clock_tables.rst
.PHONY: clock-tables
clock-tables:
	@mkdir -p $(dir $(TABLES_REPORT)) $(SAO_LOG_DIR)
	env $(SAO_ENV) TABLES_ODB=$(TABLES_ODB) TABLES_SPEF=$(TABLES_SPEF) TABLES_REPORT=$(TABLES_REPORT) \
	  $(OPENROAD) -no_init -exit scripts/clock_tables.tcl > $(SAO_LOG_DIR)/clock_tables.log 2>&1 || \
	  { tail -n 20 $(SAO_LOG_DIR)/clock_tables.log; exit 1; }
	@grep -q "^TABLES DONE" $(SAO_LOG_DIR)/clock_tables.log || { echo "[sao] clock_tables.tcl did not finish"; exit 1; }

# CI: constraints in every mode, the power grid and the floorplan, through global placement
ci-flow: $(SAO_BUILD_DIR)/scan.odb
	$(call sao_run,check_func,SDC_MODE=func $(OPENROAD) -no_init -exit flow/check_flow.tcl)
	$(call sao_run,check_shift,SDC_MODE=shift $(OPENROAD) -no_init -exit flow/check_flow.tcl)
	$(call sao_run,check_flow,SDC_MODE=flow $(OPENROAD) -no_init -exit flow/check_flow.tcl)
	$(call sao_run,check_floorplan,$(OPENROAD) -python -exit scripts/check_floorplan.py $(SAO_BUILD_DIR)/scan.odb)
	@echo "[sao] ci-flow passed"

# The floorplan check must reject a copy with one macro turned to R0
check-floorplan-selftest: $(SAO_BUILD_DIR)/scan.odb
	@mkdir -p $(SAO_BUILD_DIR)/selftest
	$(call sao_run,selftest_copy,$(OPENROAD) -python -exit scripts/check_floorplan.py --turn-macro R0 \
	  --write $(SAO_BUILD_DIR)/selftest/turned_macro.odb $(SAO_BUILD_DIR)/scan.odb)
	@if env $(SAO_ENV) $(OPENROAD) -python -exit scripts/check_floorplan.py $(SAO_BUILD_DIR)/selftest/turned_macro.odb \
	  > $(SAO_LOG_DIR)/selftest.log 2>&1; then \
	  echo "[sao] check_floorplan.py passed a macro in R0"; exit 1; fi
	@grep -q "orientation R0" $(SAO_LOG_DIR)/selftest.log || \
	  { echo "[sao] check_floorplan.py failed without naming the orientation"; tail -n 20 $(SAO_LOG_DIR)/selftest.log; exit 1; }
	@echo "[sao] check_floorplan.py rejects the turned macro"

# The constraint check must reject a name that matches nothing and ports without delays
check-flow-selftest: $(SAO_BUILD_DIR)/scan.odb
	@mkdir -p $(SAO_BUILD_DIR)/selftest $(SAO_LOG_DIR)
	@printf '%s\n' "set clock_period 943" "source $(CURDIR)/constraints/sao_clocks.sdc" \
	  "set_input_delay 0 -clock clk [get_ports no_such_port]" > $(SAO_BUILD_DIR)/selftest/broken.sdc
	@if env $(SAO_ENV) SDC_MODE=func SDC_FILE=$(SAO_BUILD_DIR)/selftest/broken.sdc \
	  $(OPENROAD) -no_init -exit flow/check_flow.tcl > $(SAO_LOG_DIR)/check_flow_selftest.log 2>&1; then \
	  echo "[sao] check_flow.tcl passed a broken SDC"; exit 1; fi
	@grep -q "FAIL sdc func: .*no_such_port" $(SAO_LOG_DIR)/check_flow_selftest.log && \
	  grep -q "unconstrained endpoints" $(SAO_LOG_DIR)/check_flow_selftest.log || \
	  { echo "[sao] check_flow.tcl failed without naming both faults"; tail -n 20 $(SAO_LOG_DIR)/check_flow_selftest.log; exit 1; }
	@echo "[sao] check_flow.tcl rejects the broken SDC"

# Share of flops behind clock gates, and its self-test on a copy with every gate bypassed
check-gating: $(SAO_BUILD_DIR)/scan.odb
	$(call sao_run,check_gating,$(OPENROAD) -python -exit scripts/gated_flops.py $(SAO_BUILD_DIR)/scan.odb 90)
	@grep -h "gated_flops" $(SAO_LOG_DIR)/check_gating.log

check-gating-selftest: $(SAO_BUILD_DIR)/scan.odb
	@mkdir -p $(SAO_BUILD_DIR)/selftest
	$(call sao_run,gating_bypass,$(OPENROAD) -python -exit scripts/gated_flops.py $(SAO_BUILD_DIR)/scan.odb --bypass-gates $(SAO_BUILD_DIR)/selftest/bypassed.odb)
	@if $(OPENROAD) -python -exit scripts/gated_flops.py $(SAO_BUILD_DIR)/selftest/bypassed.odb 90 > $(SAO_LOG_DIR)/gating_selftest.log 2>&1; then \
	  echo "[sao] gated_flops.py passed a design with every gate bypassed"; exit 1; fi
	@grep -q "FAIL gated_flops" $(SAO_LOG_DIR)/gating_selftest.log && echo "[sao] gated_flops.py rejects the bypassed gates"
.PHONY: check-gating check-gating-selftest
