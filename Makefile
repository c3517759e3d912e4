# Stockerau-ILM build

SHELL := /bin/bash
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Flow targets of each level
include flow/resolver_lane/lane.mk
include flow/anycast_resolver/top.mk
-include tests/flow/scan_shift.mk
-include flow/anycast_resolver/flat.mk
include tests/flow/crosstalk/crosstalk.mk

SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

.PHONY: help test ci model-test views-test bench xcheck lint signoff signoff-lane signoff-top signoff-scripts signoff-crosstalk lane-views-present handoff spare-check spare-check-cases port-skew-margin port-skew-margin-case

help:
	@echo "make test        model, views, testbench and four-state runs"
	@echo "make ci          what CI runs (see the README)"
	@echo "make signoff     both levels from a clean build to sign-off and the project's checks (SIGNOFF_ARGS=--release)"
	@echo "make crosstalk   the crosstalk bound on both levels' final databases"
	@echo "make handoff     the hand-off views of both levels under build/handoff"

# Quick checks
test: model-test views-test bench xcheck

model-test:
	python3 model/test_resolver_model.py

views-test:
	python3 tests/views/check_views.py

bench:
	bash sim/bench/run.sh verilator

xcheck:
	bash sim/bench/run.sh four-state

lint:
	bash sim/lane/lint.sh
	bash sim/top/lint.sh

# Continuous integration
ci:
	bash tests/ci.sh

# Sign-off of each level, the lane first because the top reads its views
signoff-lane: lane-final lane-views
	signoff run signoff/resolver_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: lane-views-present top-final
	signoff run signoff/anycast_resolver.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Refuse to sign off the top on the lane's stand-in views
lane-views-present:
	@test -f build/resolver_lane/views/resolver_lane_SS.lib || \
	  { echo "signoff: the lane's views are missing, make signoff-lane first"; exit 1; }

# Project checks beyond sign-off
signoff-scripts: lane-final lane-views top-final
	$(MAKE) xcheck lane-scan-shift top-scan-shift flat-timing top-scan-check
	python3 tests/flow/check_slvt.py build/resolver_lane/final/resolver_lane.def
	python3 tests/flow/check_slvt.py build/anycast_resolver/final.def
	python3 tests/flow/check_channels.py build/anycast_resolver/place.def --lef build/resolver_lane/views/resolver_lane.lef
	python3 tests/flow/check_top_floorplan.py build/anycast_resolver/final.def --plan build/anycast_resolver/floorplan/top_floorplan.tcl --config flow/anycast_resolver/config.mk
	python3 tests/flow/check_sensor_drop.py build/signoff/anycast_resolver/ir
	$(MAKE) port-skew-margin-case port-skew-margin
	$(MAKE) lane-check LANE_CHECK_DEF=build/resolver_lane/final/resolver_lane.def
	$(MAKE) spare-check spare-check-cases

# Port register skew at sign-off, with the specification's 5 ps kept under each limit
port-skew-margin:
	python3 tests/flow/check_port_skew_margin.py build/signoff/resolver_lane/report.json
	python3 tests/flow/check_port_skew_margin.py build/signoff/anycast_resolver/report.json

# The same check must reject the top of run top-resets-01 (2.65 ps kept at SS), a figure that it
# can't read and a report without port skew figures, and pass the lane of that run
PORT_SKEW_CASES = tests/flow/cases/port_skew
define port_skew_case
	@status=0; python3 tests/flow/check_port_skew_margin.py $(PORT_SKEW_CASES)/$(1).json > build/port_skew_case_$(1).log 2>&1 || status=$$?; \
	grep -E 'error|port register skew:' build/port_skew_case_$(1).log; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' build/port_skew_case_$(1).log; then \
	  echo "port skew margin case $(1): exit $$status, as it must"; \
	else \
	  echo "port skew margin case $(1): exit $$status, where $(2) with '$(3)' was due"; exit 1; \
	fi

endef
port-skew-margin-case:
	@mkdir -p build
	$(call port_skew_case,top_resets_01,1,func/SS/core_clk: 2.65 ps kept)
	$(call port_skew_case,lane_unreadable,1,unreadable figure)
	$(call port_skew_case,lane_no_port_skew,1,no port register skew)
	$(call port_skew_case,lane_resets_01,0,each keeps 5.00 ps or more)

# Spare cells of both final layouts, against the placement stage where the gates were fixed
SPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS = $(addprefix --lef $(SPARE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
spare-check:
	python3 tests/flow/check_spares.py build/resolver_lane/final/resolver_lane.def --reference build/resolver_lane/place.def \
	  --config tests/flow/spares/resolver_lane.toml $(SPARE_CELL_LEFS) \
	  --lef $(SPARE_LEF_DIR)/fakeram7_256x32.lef --lef $(SPARE_LEF_DIR)/fakeram_256x64.lef
	python3 tests/flow/check_spares.py build/anycast_resolver/final.def --reference build/anycast_resolver/place.def \
	  --config tests/flow/spares/anycast_resolver.toml $(SPARE_CELL_LEFS) \
	  --lef build/resolver_lane/views/resolver_lane.lef --lef views/thermal_sensor/thermal_sensor.lef \
	  --lef $(SPARE_LEF_DIR)/fakeram_256x64.lef

# The spare check on faulty copies of both layouts
spare-check-cases:
	bash tests/flow/spares/bad_cases.sh lane
	bash tests/flow/spares/bad_cases.sh top

# The crosstalk bound on both final databases, after its bad input
signoff-crosstalk: lane-final lane-views top-final
	$(MAKE) crosstalk-case
	$(MAKE) crosstalk

# Sign-off of both levels
# Every check runs even where one before it fails, and make still fails at the end. The top's
# make files pick the lane's views when they are read, so the top runs in a make of its own
# once the lane is built. The lane's sign-off runs while the top is built.
signoff:
	status=0; \
	$(MAKE) lane-final lane-views || status=1; \
	$(MAKE) signoff-lane & lane_signoff=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$lane_signoff || status=1; \
	$(MAKE) -k signoff-top signoff-scripts signoff-crosstalk || status=1; \
	exit $$status

# Hand-off views, their constraints and the read-back check
include flow/handoff.mk
