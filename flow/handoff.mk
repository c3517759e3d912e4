# Hand-off views of both levels

HANDOFF         ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK    ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS  := resolver_lane anycast_resolver

# Where each level's signed-off files lie
HANDOFF_LANE_FINAL   ?= $(LANE_BUILD)/final
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_LANE_VIEWS   ?= $(LANE_VIEWS_DIR)
HANDOFF_LANE_SDC     ?= $(PROJECT_ROOT)/constraints/resolver_lane.sdc
HANDOFF_TOP_FINAL    ?= $(TOP_BUILD)/final
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_TOP_VIEWS    ?= $(TOP_VIEWS_DIR)
HANDOFF_TOP_SDC      ?= $(PROJECT_ROOT)/constraints/anycast_resolver.sdc
HANDOFF_SIGNOFF      ?= $(PROJECT_ROOT)/build/signoff
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/resolver_lane
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_SIGNOFF)/anycast_resolver
HANDOFF_SENSOR       := $(PROJECT_ROOT)/views/thermal_sensor

HANDOFF_SCRIPTS := $(PROJECT_ROOT)/flow/handoff
HANDOFF_CHECK   := $(PYTHON) $(PROJECT_ROOT)/tests/handoff/check_handoff.py
HANDOFF_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: handoff handoff-collect handoff-signed-off handoff-snapshot handoff-check handoff-check-case FORCE

# Build both levels, then collect and check
# The top's make fragment picks the lane views when it is read, so the top runs in a make of its
# own once the lane's views exist.
handoff:
	$(MAKE) lane-final lane-views
	$(MAKE) top-final top-handoff-views
	$(MAKE) handoff-collect
	$(MAKE) handoff-check

# Copy a file only when its content differs, and stop if it changed while it was copied
define handoff_copy
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "handoff: FAIL $(1) is missing"; exit 1; }
	@cmp -s $(1) $(2) || { cp $(1) $(2).part && cmp -s $(1) $(2).part && mv $(2).part $(2) && echo "handoff: copied $(2)"; } \
	  || { echo "handoff: FAIL $(1) changed while it was copied"; rm -f $(2).part; exit 1; }

endef

# Rewrite a stamp only when the checksums of its inputs change
define handoff_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "handoff: new inputs for $(notdir $(1))"; fi
endef

# Snapshot every input, since the layouts can be rebuilt meanwhile
HANDOFF_SNAP_LANE := $(HANDOFF_WORK)/resolver_lane
HANDOFF_SNAP_TOP  := $(HANDOFF_WORK)/anycast_resolver

# Files that only a finished sign-off run leaves
# A run empties its folder first and writes report.json last, so the report is copied after
# the parasitics, and a run started meanwhile removes it and stops the snapshot.
HANDOFF_LANE_SIGNED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef) \
  $(HANDOFF_LANE_SIGNOFF)/report.json
HANDOFF_TOP_SIGNED  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
  $(HANDOFF_TOP_SIGNOFF)/report.json

handoff-signed-off:
	@status=0; \
	for file in $(HANDOFF_LANE_SIGNED) $(HANDOFF_TOP_SIGNED); do \
	  test -s $$file || { echo "handoff: FAIL $$file is missing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "handoff: FAIL the sign-off runs of signoff/resolver_lane.toml and signoff/anycast_resolver.toml must both have finished (make signoff)"; \
	fi; \
	exit $$status

handoff-snapshot: handoff-signed-off
	@echo "handoff: parasitics and checksums come from $(HANDOFF_LANE_SIGNOFF) and $(HANDOFF_TOP_SIGNOFF)"
	$(call handoff_copy,$(HANDOFF_LANE_FINAL)/resolver_lane.def,$(HANDOFF_SNAP_LANE)/resolver_lane.def)
	$(call handoff_copy,$(HANDOFF_LANE_FINAL)/resolver_lane.gds,$(HANDOFF_SNAP_LANE)/resolver_lane.gds)
	$(call handoff_copy,$(HANDOFF_LANE_RESULTS)/6_final.odb,$(HANDOFF_SNAP_LANE)/resolver_lane.odb)
	$(call handoff_copy,$(HANDOFF_LANE_RESULTS)/6_final.v,$(HANDOFF_SNAP_LANE)/resolver_lane.v)
	$(call handoff_copy,$(HANDOFF_LANE_SDC),$(HANDOFF_SNAP_LANE)/resolver_lane.sdc)
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/resolver_lane.lef,$(HANDOFF_SNAP_LANE)/resolver_lane.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/resolver_lane_$(corner).lib,$(HANDOFF_SNAP_LANE)/resolver_lane_$(corner).lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef,$(HANDOFF_SNAP_LANE)/resolver_lane_$(corner).spef))
	$(call handoff_copy,$(HANDOFF_LANE_SIGNOFF)/report.json,$(HANDOFF_SNAP_LANE)/report.json)
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/anycast_resolver.def,$(HANDOFF_SNAP_TOP)/anycast_resolver.def)
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/anycast_resolver.gds,$(HANDOFF_SNAP_TOP)/anycast_resolver.gds)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_SNAP_TOP)/anycast_resolver.odb)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v,$(HANDOFF_SNAP_TOP)/anycast_resolver.v)
	$(call handoff_copy,$(HANDOFF_TOP_SDC),$(HANDOFF_SNAP_TOP)/anycast_resolver.sdc)
	$(call handoff_copy,$(HANDOFF_TOP_VIEWS)/anycast_resolver.lef,$(HANDOFF_SNAP_TOP)/anycast_resolver.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_TOP_VIEWS)/anycast_resolver_$(corner).lib,$(HANDOFF_SNAP_TOP)/anycast_resolver_$(corner).lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef,$(HANDOFF_SNAP_TOP)/anycast_resolver_$(corner).spef))
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/report.json,$(HANDOFF_SNAP_TOP)/report.json)

	@echo "handoff: the layouts and constraints against their sign-off runs"
	@$(PYTHON) $(HANDOFF_SCRIPTS)/check_signed_off.py $(HANDOFF_SNAP_LANE)/report.json --name resolver_lane \
	  build/resolver_lane/final/resolver_lane.def=$(HANDOFF_SNAP_LANE)/resolver_lane.def \
	  build/resolver_lane/final/resolver_lane.gds=$(HANDOFF_SNAP_LANE)/resolver_lane.gds \
	  constraints/resolver_lane.sdc=$(HANDOFF_SNAP_LANE)/resolver_lane.sdc
	@$(PYTHON) $(HANDOFF_SCRIPTS)/check_signed_off.py $(HANDOFF_SNAP_TOP)/report.json --name anycast_resolver \
	  build/anycast_resolver/final/anycast_resolver.def=$(HANDOFF_SNAP_TOP)/anycast_resolver.def \
	  build/anycast_resolver/final/anycast_resolver.gds=$(HANDOFF_SNAP_TOP)/anycast_resolver.gds \
	  constraints/anycast_resolver.sdc=$(HANDOFF_SNAP_TOP)/anycast_resolver.sdc \
	  build/resolver_lane/views/resolver_lane.gds=$(HANDOFF_SNAP_LANE)/resolver_lane.gds \
	  build/resolver_lane/views/resolver_lane.lef=$(HANDOFF_SNAP_LANE)/resolver_lane.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),build/resolver_lane/views/resolver_lane_$(corner).lib=$(HANDOFF_SNAP_LANE)/resolver_lane_$(corner).lib)

# Libraries of each level and corner
handoff_libs_resolver_lane = $(ASAP7_$(1)_LIBS) $(HANDOFF_MACRO_LIBS)
handoff_libs_anycast_resolver = $(ASAP7_$(1)_LIBS) $(HANDOFF_SNAP_LANE)/resolver_lane_$(1).lib $(HANDOFF_SENSOR)/thermal_sensor_$(1).lib

# Resolved constraints of one level $(1), mode $(2) and corner $(3)
# The constraints source sign-off's SDC procedures for their budget reference, which the
# integrator does not have, so the timer's resolved copy is handed off and read back in a fresh
# session. Each level's are taken from the snapshot.
define handoff_sdc_rule
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).stamp: FORCE
	$$(call handoff_stamp,$$@,$(HANDOFF_WORK)/$(1)/$(1).odb $(HANDOFF_WORK)/$(1)/$(1)_$(3).spef \
	  $$(call handoff_libs_$(1),$(3)) $(HANDOFF_WORK)/$(1)/$(1).sdc \
	  $(HANDOFF_SCRIPTS)/write_handoff_sdc.tcl $(HANDOFF_SCRIPTS)/read_handoff_sdc.tcl)

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).stamp
	@mkdir -p $$(dir $$@)
	@echo "handoff: constraints of $(1), $(2), $(3)"
	@SDC_MODE=$(2) HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$$(call handoff_libs_$(1),$(3))" \
	  HANDOFF_ODB=$(HANDOFF_WORK)/$(1)/$(1).odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(3).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1).sdc HANDOFF_OUT=$$@.new \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).slack \
	  timeout $(HANDOFF_TIMEOUT) $$(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/write_handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).write.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).write.log; exit 1; }
	@grep "^handoff sdc: worst" $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).write.log
	@HANDOFF_LIBS="$$(call handoff_libs_$(1),$(3))" \
	  HANDOFF_ODB=$(HANDOFF_WORK)/$(1)/$(1).odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(3).spef \
	  HANDOFF_OUT=$$@.new HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).slack \
	  timeout $(HANDOFF_TIMEOUT) $$(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/read_handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).read.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).read.log; rm -f $$@.new; exit 1; }
	@grep "^handoff sdc: read back" $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).read.log
	@mv $$@.new $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# Views of both levels and the sensor
handoff-collect: handoff-snapshot
	$(MAKE) -j $(HANDOFF_THREADS) THREADS=1 $(HANDOFF_SDCS)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach ext,gds lef v,$(call handoff_copy,$(HANDOFF_WORK)/$(level)/$(level).$(ext),$(HANDOFF)/$(level)/$(level).$(ext))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_WORK)/$(level)/$(level)_$(corner).lib,$(HANDOFF)/$(level)/$(level)_$(corner).lib)))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_WORK)/$(level)/$(level)_$(corner).spef,$(HANDOFF)/$(level)/$(level)_$(corner).spef)))
	$(foreach file,thermal_sensor.lef thermal_sensor.sv thermal_sensor_stimulus.sv $(foreach corner,$(HANDOFF_CORNERS),thermal_sensor_$(corner).lib),$(call handoff_copy,$(HANDOFF_SENSOR)/$(file),$(HANDOFF)/thermal_sensor/$(file)))
	@echo "handoff: views in $(HANDOFF)"

# Fresh timing run on the hand-off views, in every mode and corner
HANDOFF_CHECK_ARGS = --pnr "$(PNR_SCRIPT)" --macro-libs "$(HANDOFF_MACRO_LIBS)" --timeout $(HANDOFF_TIMEOUT) \
  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),--kit "$(corner)=$(ASAP7_$(corner)_LIBS)")

handoff-check: THREADS = $(HANDOFF_THREADS)
handoff-check:
	@$(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_WORK)/check

# Bad hand-off cases
# The check must fail on a hand-off without one of its views and name it, and the read-back
# must refuse constraints that still source sign-off's SDC procedures. Without
# HANDOFF_CASE_SOURCE the case is a small hand-off written by a script, so that it runs where no
# layout has been built, and the check must first pass that hand-off whole.
HANDOFF_CASE_SOURCE ?=
HANDOFF_CASE_DROP   ?= resolver_lane/resolver_lane_FF.lib
HANDOFF_CASE        ?= $(PROJECT_ROOT)/build/handoff_case
HANDOFF_SOURCED_CASE := $(PROJECT_ROOT)/tests/handoff/cases/sourced_helper.sdc

handoff-check-case: THREADS = 1
handoff-check-case:
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)
ifeq ($(HANDOFF_CASE_SOURCE),)
	@$(PYTHON) $(PROJECT_ROOT)/tests/handoff/cases/small_handoff.py $(HANDOFF_CASE)/views --sensor $(HANDOFF_SENSOR)
	@$(HANDOFF_CHECK) $(HANDOFF_CASE)/views $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CASE)/whole > $(HANDOFF_CASE)/whole.log 2>&1 \
	  || { cat $(HANDOFF_CASE)/whole.log; echo "handoff case: FAIL the check rejected the whole small hand-off"; exit 1; }
	@echo "handoff case: the whole small hand-off passes"
else
	@cp -rs $(abspath $(HANDOFF_CASE_SOURCE)) $(HANDOFF_CASE)/views
	@echo "handoff case: linked the views of $(HANDOFF_CASE_SOURCE)"
endif
	@rm $(HANDOFF_CASE)/views/$(HANDOFF_CASE_DROP)
	@status=0; $(HANDOFF_CHECK) $(HANDOFF_CASE)/views $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CASE)/dropped \
	  > $(HANDOFF_CASE)/dropped.log 2>&1 || status=$$?; \
	grep FAIL $(HANDOFF_CASE)/dropped.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL missing view $(HANDOFF_CASE_DROP)" $(HANDOFF_CASE)/dropped.log; then \
	  echo "handoff case: the check rejected the hand-off without $(HANDOFF_CASE_DROP), as it must"; \
	else \
	  echo "handoff case: FAIL the check did not name the missing $(HANDOFF_CASE_DROP) (exit $$status)"; exit 1; \
	fi
	@status=0; HANDOFF_OUT=$(HANDOFF_SOURCED_CASE) timeout 60 $(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/read_handoff_sdc.tcl \
	  > $(HANDOFF_CASE)/sourced.log 2>&1 || status=$$?; \
	grep FAIL $(HANDOFF_CASE)/sourced.log; \
	if [ $$status -eq 1 ] && grep -q "line 4 needs the sign-off helper" $(HANDOFF_CASE)/sourced.log; then \
	  echo "handoff case: the read-back refused constraints that source the helper, as it must"; \
	else \
	  echo "handoff case: FAIL the read-back took constraints that source the helper (exit $$status)"; exit 1; \
	fi

FORCE:
