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
$(ECO_NETLIST): SYNTH_SDC = $(ECO_SDC)
$(ECO_NETLIST): SYNTH_SDC_DIRS = $(TOP_SDC_DIRS)
$(ECO_NETLIST): SYNTH_DONT_USE = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE_DEFAULT))
$(ECO_NETLIST): SYNTH_MACRO_LIBS = $(LANE_LIB) $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_SS.lib
$(ECO_NETLIST): $(ECO_SRC)/applied
	$(call run_synthesis,anycast_resolver,$(ECO_BUILD)/synth)
