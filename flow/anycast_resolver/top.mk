# Top layout targets

TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_MK_DIR)/../../tools/tools.mk

THREADS   ?= 4
SYNTH_DONT_USE_DEFAULT := $(SYNTH_DONT_USE)
TOP_BUILD ?= $(PROJECT_ROOT)/build/anycast_resolver
TOP_FLOW   = $(ORFS) DESIGN_CONFIG=$(TOP_MK_DIR)/config.mk WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/anycast_resolver/base
TOP_OLD     = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Lane views: the lane's own once written, else the stand-in at the planned outline
LANE_VIEWS ?= $(TOP_BUILD)/standin
# Constraints of the placement trials; TOP_SDC=constraints/anycast_resolver.sdc once synthesis reads it
TOP_SDC    ?= $(TOP_MK_DIR)/trial.sdc
export LANE_VIEWS

.PHONY: top-views top-floorplan-plan top-synth top-floorplan top-place top-place-repair top-cts top-grt top-images

top-views:
	@test -f $(LANE_VIEWS)/resolver_lane.lef || \
	  $(PYTHON) $(PROJECT_ROOT)/flow/floorplan/top_lane_standin.py --out $(LANE_VIEWS)

top-floorplan-plan: top-views
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan/top_floorplan.py --lane-lef $(LANE_VIEWS)/resolver_lane.lef

# Synthesis of the top, lanes and sensor by their Liberty views
top-synth: top-views
	$(call run_synthesis,anycast_resolver,$(TOP_BUILD)/synth)

top-synth: SYNTH_FILES = $(PROJECT_ROOT)/rtl/common/resolver_pkg.sv \
  $(filter-out %/resolver_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
top-synth: SYNTH_SDC = $(TOP_SDC)
# The reset synchronizers need the flop with asynchronous clear
top-synth: SYNTH_DONT_USE = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE_DEFAULT))
top-synth: SYNTH_MACRO_LIBS = $(LANE_VIEWS)/resolver_lane.lib $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_SS.lib

# Layout stages; the netlist comes from top-synth
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/anycast_resolver.v
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: top-floorplan-plan $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_OLD) floorplan

top-place: top-floorplan
	$(TOP_FLOW) $(TOP_OLD) place

# Timing repair on the placed design, to read placement slack after repair
top-place-repair: top-place
	$(TOP_FLOW) $(TOP_OLD) $(TOP_RESULTS)/3_6_place_repair_timing.odb

top-cts: top-place
	$(TOP_FLOW) $(TOP_OLD) cts

top-grt: top-cts
	$(TOP_FLOW) $(TOP_OLD) grt

# Pictures of the saved stages
top-images:
	$(PICTURE) $(TOP_MK_DIR)/images.tcl
