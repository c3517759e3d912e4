# Release 1.1 ECO on the routed top

ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD   ?= $(PROJECT_ROOT)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED  := rtl tb sim model models views constraints tests

.PHONY: eco-src eco-synth

# Patched copy of the frozen sources
# The copy is made again whenever a source or a patch changes, and patch stops at the first
# hunk that does not apply.
ECO_SRC_STAMP = $(ECO_BUILD)/src.sha256
$(ECO_SRC_STAMP): content-stamps
	$(call content_stamp,$@,$(ECO_PATCHES) $(shell cd $(PROJECT_ROOT) && git ls-files $(ECO_COPIED) 2> /dev/null | sed 's|^|$(PROJECT_ROOT)/|'),patches)

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r --parents $$(git ls-files $(ECO_COPIED)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "apply $$patch"; patch -p1 --forward --batch -d $(ECO_SRC) < $$patch || exit 1; done
	cp -p $< $<.used
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, as for the released top
ECO_NETLIST = $(ECO_BUILD)/synth/anycast_resolver.v
ECO_SDC     = $(ECO_SRC)/constraints/anycast_resolver.sdc
ECO_RTL     = $(subst $(TOP_RTL_ROOT)/,$(ECO_SRC)/,$(TOP_RTL))

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export SDC_MODE = func
$(ECO_NETLIST): SYNTH_FILES = $(ECO_RTL)
$(ECO_NETLIST): SYNTH_SDC = $(ECO_BUILD)/synth/synthesis.sdc
$(ECO_NETLIST): SYNTH_SDC_DIRS = $(TOP_SDC_DIRS)
$(ECO_NETLIST): SYNTH_DONT_USE = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE_DEFAULT))
$(ECO_NETLIST): SYNTH_MACRO_LIBS = $(LANE_LIB) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_SS.lib
$(ECO_NETLIST): $(ECO_SRC)/applied $(ECO_DIR)/synthesis.sdc
	mkdir -p $(ECO_BUILD)/synth
	cat $(ECO_SDC) $(ECO_DIR)/synthesis.sdc > $(ECO_BUILD)/synth/synthesis.sdc
	$(call run_synthesis,anycast_resolver,$(ECO_BUILD)/synth)

# The released top, rebuilt, must equal release 1.0 byte for byte
ECO_RELEASE_RECORD := $(PROJECT_ROOT)/runs/release-1.0.rst
ECO_BASE_FILES     := anycast_resolver/final/anycast_resolver.def anycast_resolver/final/anycast_resolver.gds

.PHONY: eco-base eco-base-case eco-cones eco-layout eco-final

eco-base: top-final
	$(PYTHON) $(ECO_DIR)/check_base.py $(ECO_RELEASE_RECORD) $(PROJECT_ROOT)/build $(ECO_BASE_FILES)

# A changed DEF must fail the comparison
eco-base-case: top-final
	mkdir -p $(ECO_BUILD)/base_case/anycast_resolver/final
	cp $(PROJECT_ROOT)/build/anycast_resolver/final/anycast_resolver.def $(ECO_BUILD)/base_case/anycast_resolver/final/
	echo "# changed" >> $(ECO_BUILD)/base_case/anycast_resolver/final/anycast_resolver.def
	! $(PYTHON) $(ECO_DIR)/check_base.py $(ECO_RELEASE_RECORD) $(ECO_BUILD)/base_case anycast_resolver/final/anycast_resolver.def
	@echo "release base case: rejected as it must be"

# Cones of the changed registers and gate enables, from the patched and the released netlists
ECO_CONES = $(ECO_BUILD)/cones.tsv
ECO_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-cones: $(ECO_CONES)

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_DIR)/endpoints.txt $(ECO_DIR)/extract_cones.py
	$(PYTHON) $(ECO_DIR)/extract_cones.py $(ECO_NETLIST) --base $(TOP_NETLIST) --endpoints $(ECO_DIR)/endpoints.txt \
	  --lef $(ECO_CELL_LEFS) $(LANE_LEF) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor.lef --out $@ \
	  | tee $(ECO_BUILD)/cones.log

# The ECO stage on the released routed database, then the flow's fill, report and GDS
ECO_RESULTS = $(ECO_BUILD)/results/asap7/anycast_resolver/base
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_FLOW = SDC_MODE=func $(ORFS) DESIGN_CONFIG=$(TOP_MK_DIR)/config.mk WORK_HOME=$(ECO_BUILD) TOP_BUILD=$(TOP_BUILD) \
  FLOW_COMMON=$(PROJECT_ROOT)/flow/common SDC_FILE=$(ECO_SDC) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE_DEFAULT)" SET_RC_TCL=$(PROJECT_ROOT)/flow/common/set_rc.tcl

# The stage is redone when the content of an input changes
ECO_LAYOUT_INPUTS = $(ECO_CONES) $(TOP_RESULTS)/6_final.odb $(ECO_SDC) $(ECO_DIR)/eco.tcl $(ECO_REPAIR_HOOK) \
  $(PROJECT_ROOT)/flow/common/set_rc.tcl $(LANE_LIB) $(subst _SS.lib,_FF.lib,$(LANE_LIB))
ECO_LAYOUT_STAMP = $(ECO_BUILD)/layout_inputs.sha256

$(ECO_LAYOUT_STAMP): $(ECO_CONES) content-stamps
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(PNR_EXE) $(THREADS) $(ECO_FILL_CELLS))

$(ECO_RESULTS)/5_route.odb: $(ECO_LAYOUT_STAMP)
	cp -p $< $<.used
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/reports $(ECO_BUILD)/final
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	SDC_MODE=func ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) ECO_CONES=$(ECO_CONES) \
	  ECO_SLOW_LIBS="$(ASAP7_SS_LIBS) $(LANE_LIB) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_SS.lib" \
	  ECO_FAST_LIBS="$(ASAP7_FF_LIBS) $(subst _SS.lib,_FF.lib,$(LANE_LIB)) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_FF.lib" \
	  SET_RC_TCL=$(PROJECT_ROOT)/flow/common/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_REPORTS=$(ECO_BUILD)/reports ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	  ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_ODB_SDC=$(ECO_RESULTS)/5_route.sdc \
	  $(PNR_SCRIPT) $(ECO_DIR)/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco.log

eco-layout: eco-base
	+$(MAKE) $(ECO_RESULTS)/5_route.odb

# Fill, final report and GDS by the flow, from the ECO's routed database
.PHONY: eco-final
ECO_FINAL = $(ECO_BUILD)/final/anycast_resolver.gds

$(ECO_FINAL): $(ECO_RESULTS)/5_route.odb
	+$(ECO_FLOW) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc do-finish
	+$(ECO_FLOW) do-gds
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$(ECO_BUILD)/final.def $(PNR_SCRIPT) $(TOP_MK_DIR)/write_def.tcl > $(ECO_BUILD)/final.def.log 2>&1
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_BUILD)/final.def $(ECO_BUILD)/final/anycast_resolver.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/anycast_resolver.v
	$(GDS_COPY) $(ECO_RESULTS)/6_final.gds $@

eco-final: eco-layout
	+$(MAKE) $(ECO_FINAL)

# Frozen table of the ECO sign-off, from the stage's lists, and its check against them
ECO_FROZEN_TABLE = $(PROJECT_ROOT)/signoff/anycast_resolver_eco.frozen.toml
ECO_FROZEN_ARGS  = --removed $(ECO_BUILD)/reports/removed_cells.txt --added $(ECO_BUILD)/reports/added_registers.txt \
  --out $(ECO_FROZEN_TABLE)

.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table:
	$(PYTHON) $(ECO_DIR)/frozen_table.py $(ECO_FROZEN_ARGS)

eco-frozen-check:
	$(PYTHON) $(ECO_DIR)/frozen_table.py $(ECO_FROZEN_ARGS) --check

# Picture of the changed region, new cells highlighted
ECO_IMAGE_RESOLUTION ?= 0.2
.PHONY: eco-images
eco-images:
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' $(PROJECT_ROOT)/build/anycast_resolver/final/anycast_resolver.def > $(ECO_BUILD)/released_cells.txt
	STAGE_DEF=$(ECO_BUILD)/final/anycast_resolver.def STAGE_PNG=$(ECO_BUILD)/eco_region.png STAGE_RESOLUTION=$(ECO_IMAGE_RESOLUTION) \
	  RELEASED_CELLS=$(ECO_BUILD)/released_cells.txt MACRO_LEFS="$(LANE_LEF) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor.lef" \
	  $(PICTURE_GUI) $(ECO_DIR)/images.tcl
