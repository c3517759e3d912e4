# Equivalence of each level's latest netlist with the RTL

EQCHECK_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQCHECK_THREADS ?= 8
EQCHECK_REV     ?= HEAD
EQCHECK_CASE    ?= $(EQCHECK_DIR)/cases/swapped_input.case
# The top's first AO21 lies where no short run from reset reaches it, and the search then
# ends without an answer; the top's case swaps two read-data bits of the register port.
TOP_EQCHECK_CASE ?= $(EQCHECK_DIR)/cases/swapped_register_input.case

# Newest stage database from placement on, else the synthesized netlist
eqcheck_latest = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(2),$(1)/$(stage).odb)) 2>/dev/null) $(wildcard $(3)))

LANE_EQCHECK_NETLIST ?= $(call eqcheck_latest,$(LANE_RESULTS),6_final 5_route 5_1_grt 4_cts 3_place)
TOP_EQCHECK_NETLIST  ?= $(call eqcheck_latest,$(TOP_RESULTS),6_final 5_route 5_1_grt 4_cts 3_place,$(TOP_BUILD)/synth/anycast_resolver.v)

EQCHECK_RUN = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_REV=$(EQCHECK_REV) bash $(EQCHECK_DIR)/run.sh

.PHONY: lane-equivalence top-equivalence lane-equivalence-case top-equivalence-case \
  eqcheck-settings-resolver_lane eqcheck-settings-anycast_resolver

# The synthesized netlist is proved first and then shown failing with the fault of the case, so
# the case is judged on a netlist that passes, whatever the layout's netlist holds.
lane-equivalence: lane-equivalence-case
	@test -n "$(LANE_EQCHECK_NETLIST)" || { echo "eqcheck: no lane stage database from placement on"; exit 1; }
	$(EQCHECK_RUN) resolver_lane $(LANE_EQCHECK_NETLIST)

lane-equivalence-case:
	$(EQCHECK_RUN) resolver_lane $(LANE_NETLIST)
	$(EQCHECK_RUN) resolver_lane $(LANE_NETLIST) $(EQCHECK_CASE)

top-equivalence: top-equivalence-case
	@test -n "$(TOP_EQCHECK_NETLIST)" || { echo "eqcheck: no top netlist"; exit 1; }
	$(EQCHECK_RUN) anycast_resolver $(TOP_EQCHECK_NETLIST)

top-equivalence-case:
	$(EQCHECK_RUN) anycast_resolver $(TOP_BUILD)/synth/anycast_resolver.v
	$(EQCHECK_RUN) anycast_resolver $(TOP_BUILD)/synth/anycast_resolver.v $(TOP_EQCHECK_CASE)

# Settings of each level for run.sh, as shell assignments
# RTL and constraints are named relative to the repository, since run.sh takes them from git.
eqcheck-settings-resolver_lane:
	@echo "EQ_TOP=resolver_lane"
	@echo "EQ_RTL='rtl/common/resolver_pkg.sv rtl/common/*.sv rtl/lane/*.sv'"
	@echo "EQ_SDC='$(patsubst $(PROJECT_ROOT)/%,%,$(LANE_SDC))'"
	@echo "EQ_SDC_DIRS='/opt/signoff'"
	@echo "EQ_LIBS='$(strip $(ASAP7_SS_LIBS))'"
	@echo "EQ_MACRO_LIBS='$(strip $(LANE_MACRO_LIBS))'"
	@echo "EQ_LEFS='$(strip $(ASAP7_LEFS))'"
	@echo "EQ_DONT_USE='$(SYNTH_DONT_USE)'"
	@echo "EQ_CLOCKS='core_clk'"
	@echo "EQ_SCAN_OUTPUTS='scan_out'"
	@echo "EQ_SYNTH_NETLIST='$(LANE_NETLIST)'"
	@echo "EQ_SYNTH_EXE='$(SYNTH_EXE)'"
	@echo "EQ_PNR_EXE='$(PNR_EXE)'"

eqcheck-settings-anycast_resolver:
	@echo "EQ_TOP=anycast_resolver"
	@echo "EQ_RTL='rtl/common/resolver_pkg.sv rtl/common/*.sv rtl/top/*.sv'"
	@echo "EQ_SDC='$(patsubst $(PROJECT_ROOT)/%,%,$(TOP_SDC))'"
	@echo "EQ_SDC_DIRS='/opt/signoff'"
	@echo "EQ_LIBS='$(strip $(ASAP7_SS_LIBS))'"
	@echo "EQ_MACRO_LIBS='$(LANE_LIB) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_SS.lib'"
	@echo "EQ_LEFS='$(strip $(ASAP7_LEFS))'"
	@echo "EQ_DONT_USE='$(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))'"
	@echo "EQ_CLOCKS='core_clk reg_clk sensor_ref_clk'"
	@echo "EQ_SCAN_OUTPUTS='scan_out'"
	@echo "EQ_SYNTH_NETLIST='$(TOP_BUILD)/synth/anycast_resolver.v'"
	@echo "EQ_SYNTH_EXE='$(SYNTH_EXE)'"
	@echo "EQ_PNR_EXE='$(PNR_EXE)'"
