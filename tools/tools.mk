# Tools of the flow

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
PYTHON      ?= python3

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS   := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS    ?= RVT LVT SLVT

asap7_tag = $(patsubst %VT,%,$(1))
asap7_corner_libs = $(foreach vt,$(ASAP7_VTS),\
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))
ASAP7_SS_LIBS := $(call asap7_corner_libs,SS)
ASAP7_TT_LIBS := $(call asap7_corner_libs,TT)
ASAP7_FF_LIBS := $(call asap7_corner_libs,FF)
ASAP7_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)

# Cells that synthesis must not pick
# DFFHQx4 and the other flops listed have no scan twin; scan flops and clock gates come in by swap or by instance.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis of $(1) into $(2)
# Callers set SYNTH_FILES, SYNTH_SDC, SYNTH_MACRO_LIBS and SYNTH_PARAMETERS.
define run_synthesis
	mkdir -p $(2)
	DESIGN_NAME=$(1) SYNTH_OUT_DIR=$(2) \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(ASAP7_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_INCLUDE_DIRS="$(SYNTH_INCLUDE_DIRS)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log || true
endef

# The layout flow on the place-and-route tool
# The netlist is never remade by the flow, so its two results are named as old (-o).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_TOOL=laypnr

# A script of OpenROAD commands in the place-and-route tool
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Pictures, from a DEF, in OpenROAD's viewer
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -threads $(THREADS)
PICTURE_GUI = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -exit -no_init -threads $(THREADS)

# laypnr's own commands for the top, sourced by the flow's hooks of the same stage
export TOP_POST_FLOORPLAN_HOOK    := $(TOOLS_DIR)/hooks/top_post_floorplan.tcl
export TOP_POST_DETAIL_ROUTE_HOOK := $(TOOLS_DIR)/hooks/top_post_detail_route.tcl
# laypnr's own settings for the repair under the crosstalk bound, at both levels
export BOUND_REPAIR_HOOK          := $(TOOLS_DIR)/hooks/bound_repair.tcl
TOP_TOOL_HOOKS := $(TOP_POST_FLOORPLAN_HOOK) $(TOP_POST_DETAIL_ROUTE_HOOK) $(BOUND_REPAIR_HOOK)

# Equivalence targets, read once however often this file is included
# The targets must not become make's default goal, which the including Makefile sets.
ifndef EQCHECK_DIR
default_goal := $(.DEFAULT_GOAL)
include $(TOOLS_DIR)/eqcheck/eqcheck.mk
.DEFAULT_GOAL := $(default_goal)
endif
