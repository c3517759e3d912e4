# Flat timing of both levels

FLAT_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLAT_MK_DIR)/../../tools/tools.mk

FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_BUILD   ?= $(PROJECT_ROOT)/build/flat_timing
FLAT_SDC     ?= $(PROJECT_ROOT)/constraints/anycast_resolver.sdc
FLAT_LANES   ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7

# Routed netlists of each level, and the parasitics that sign-off extracted for each corner
# On the flow's own extraction the worst path of run top-route-19 read 23.6 ps slower than on
# sign-off's extraction of the same layout, so both levels take sign-off's files.
FLAT_TOP_NETLIST  ?= $(PROJECT_ROOT)/build/anycast_resolver/results/asap7/anycast_resolver/base/6_final.v
FLAT_LANE_NETLIST ?= $(PROJECT_ROOT)/build/resolver_lane/orfs/results/asap7/resolver_lane/base/6_final.v
FLAT_TOP_PARASITICS  ?= $(PROJECT_ROOT)/build/signoff/anycast_resolver/parasitics
FLAT_LANE_PARASITICS ?= $(PROJECT_ROOT)/build/signoff/resolver_lane/parasitics
FLAT_LANE_VIEWS      ?= $(PROJECT_ROOT)/build/resolver_lane/views

# The memories have typical views only, so every corner reads the same ones
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLAT_SENSOR_LIB = $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_$(1).lib

FLAT_SNAPSHOT = $(FLAT_BUILD)/snapshot
FLAT_RUNS     = func_SS_setup func_SS_hold func_FF_hold shift_SS_setup shift_SS_hold shift_FF_hold
FLAT_REPORTS  = $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).rpt)
FLAT_CHECK    = $(PYTHON) $(PROJECT_ROOT)/tests/flow/check_flat_timing.py

.PHONY: flat-snapshot flat-timing flat-timing-case

# Snapshot of the inputs
# Another run of the flow may rewrite them meanwhile, and a copy that differs from its source
# was taken while the source was being written.
define flat_copy
	cp -p $(1) $(2)
	cmp -s $(1) $(2) || (echo "flat timing: $(1) changed while it was copied"; exit 1)

endef

flat-snapshot:
	mkdir -p $(FLAT_SNAPSHOT)
	$(call flat_copy,$(FLAT_TOP_NETLIST),$(FLAT_SNAPSHOT)/anycast_resolver.v)
	$(call flat_copy,$(FLAT_LANE_NETLIST),$(FLAT_SNAPSHOT)/resolver_lane.v)
	$(call flat_copy,$(FLAT_TOP_PARASITICS)/SS.spef,$(FLAT_SNAPSHOT)/anycast_resolver_SS.spef)
	$(call flat_copy,$(FLAT_TOP_PARASITICS)/FF.spef,$(FLAT_SNAPSHOT)/anycast_resolver_FF.spef)
	$(call flat_copy,$(FLAT_LANE_PARASITICS)/SS.spef,$(FLAT_SNAPSHOT)/resolver_lane_SS.spef)
	$(call flat_copy,$(FLAT_LANE_PARASITICS)/FF.spef,$(FLAT_SNAPSHOT)/resolver_lane_FF.spef)
	$(call flat_copy,$(FLAT_LANE_VIEWS)/resolver_lane_SS.lib,$(FLAT_SNAPSHOT)/resolver_lane_SS.lib)
	$(call flat_copy,$(FLAT_LANE_VIEWS)/resolver_lane_FF.lib,$(FLAT_SNAPSHOT)/resolver_lane_FF.lib)
	ls -l --time-style=+%Y-%m-%dT%H:%M $(FLAT_SNAPSHOT)

# One session a mode, corner and check
# Separate sessions keep the clock latencies of the corners apart. A session that fails or times
# out leaves its exit code for the check to report. The port budgets count from the top's own
# reference pins, which a session of the top with the lanes' views resolves first, as the
# hand-off constraints do.
define flat_run
	@echo "flat timing: $(1) $(2) $(3), started $$(date +%H:%M:%S)"
	@rm -f $(FLAT_BUILD)/$(1)_$(2)_$(3).rpt $(FLAT_BUILD)/$(1)_$(2)_$(3).reference
	@SDC_MODE=$(1) FLAT_CORNER=$(2) FLAT_JOB=reference \
	  FLAT_LIBS="$(ASAP7_$(2)_LIBS) $(FLAT_SNAPSHOT)/resolver_lane_$(2).lib $(call FLAT_SENSOR_LIB,$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_SNAPSHOT)/anycast_resolver.v FLAT_TOP_SPEF=$(FLAT_SNAPSHOT)/anycast_resolver_$(2).spef \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REFERENCE=$(FLAT_BUILD)/$(1)_$(2)_$(3).reference \
	  timeout $(FLAT_TIMEOUT) $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/common/flat_timing.tcl \
	  > $(FLAT_BUILD)/$(1)_$(2)_$(3)_reference.log 2>&1 \
	  || echo "flat timing: $(1) $(2) $(3), the top's reference pins failed, see $(FLAT_BUILD)/$(1)_$(2)_$(3)_reference.log"
	@SDC_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_LANES="$(FLAT_LANES)" FLAT_REFERENCE=$(FLAT_BUILD)/$(1)_$(2)_$(3).reference \
	  FLAT_LIBS="$(ASAP7_$(2)_LIBS) $(FLAT_MACRO_LIBS) $(call FLAT_SENSOR_LIB,$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_SNAPSHOT)/anycast_resolver.v FLAT_TOP_SPEF=$(FLAT_SNAPSHOT)/anycast_resolver_$(2).spef \
	  FLAT_LANE_NETLIST=$(FLAT_SNAPSHOT)/resolver_lane.v FLAT_LANE_SPEF=$(FLAT_SNAPSHOT)/resolver_lane_$(2).spef \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(FLAT_BUILD)/$(1)_$(2)_$(3).rpt \
	  timeout $(FLAT_TIMEOUT) $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/common/flat_timing.tcl \
	  > $(FLAT_BUILD)/$(1)_$(2)_$(3).log 2>&1; echo $$? > $(FLAT_BUILD)/$(1)_$(2)_$(3).exit
	@echo "flat timing: $(1) $(2) $(3), exit $$(cat $(FLAT_BUILD)/$(1)_$(2)_$(3).exit), $$(date +%H:%M:%S)"

endef

flat-timing: THREADS = $(FLAT_THREADS)
flat-timing: flat-timing-case flat-snapshot
	$(call flat_run,func,SS,setup)
	$(call flat_run,func,SS,hold)
	$(call flat_run,func,FF,hold)
	$(call flat_run,shift,SS,setup)
	$(call flat_run,shift,SS,hold)
	$(call flat_run,shift,FF,hold)
	$(FLAT_CHECK) --paths $(FLAT_REPORTS)

# The check must reject a report that was cut short, and say where it ends, and a complete
# report with an unconstrained endpoint that the pending list does not name. The same report
# passes with a row for that endpoint.
FLAT_CASE = $(PROJECT_ROOT)/tests/flow/cases/flat_timing_truncated.rpt
FLAT_CASE_UNCONSTRAINED = $(PROJECT_ROOT)/tests/flow/cases/flat_timing_unconstrained.rpt
FLAT_CASE_PENDING = $(PROJECT_ROOT)/tests/flow/cases/flat_timing_pending
comma := ,

define flat_case
	@status=0; $(FLAT_CHECK) $(1) --pending $(2) > $(FLAT_BUILD)/case_$(3).log 2>&1 || status=$$?; \
	grep -E 'FAIL|ends inside|unconstrained endpoint |flat timing:' $(FLAT_BUILD)/case_$(3).log; \
	if [ $$status -eq $(4) ] && grep -q '$(5)' $(FLAT_BUILD)/case_$(3).log; then \
	  echo "flat timing case $(3): $(6)"; \
	else \
	  echo "flat timing case $(3): FAIL the check did not give exit $(4) and '$(5)' (exit $$status)"; exit 1; \
	fi

endef

flat-timing-case:
	@mkdir -p $(FLAT_BUILD)
	$(call flat_case,$(FLAT_CASE),/dev/null,truncated,1,the report ends inside section paths,rejected as it must be)
	$(call flat_case,$(FLAT_CASE_UNCONSTRAINED),/dev/null,unconstrained,1,without a pending row and reason,rejected as it must be)
	$(call flat_case,$(FLAT_CASE_UNCONSTRAINED),$(FLAT_CASE_PENDING),listed,0,flat timing: 1 passed$(comma) 0 failed,passed with its pending row)

# Clock balance of the routed top at each corner, on the flow's extracted parasitics
define clock_report
	@SDC_MODE=func ODB=$(TOP_RESULTS)/6_final.odb TIMING_SDC=$(TOP_SDC) TIMING_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_CORNER=$(1) \
	  TIMING_LIBS="$(ASAP7_$(1)_LIBS) $(dir $(LANE_LIB))resolver_lane_$(1).lib $(FLAT_MACRO_LIBS) $(call FLAT_SENSOR_LIB,$(1))" \
	  $(PNR_SCRIPT) $(FLAT_MK_DIR)/report_clocks.tcl > $(TOP_BUILD)/clocks_$(1).log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/clocks_$(1).log; exit 1; }
	@grep "^clock report" $(TOP_BUILD)/clocks_$(1).log

endef

.PHONY: top-clock-report
top-clock-report:
	$(call clock_report,SS)
	$(call clock_report,FF)
