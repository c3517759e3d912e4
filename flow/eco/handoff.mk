# Hand-off views of the ECO'd top

ECO_VIEWS_DIR  := $(ECO_BUILD)/views
ECO_VIEW_LIBS  := $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/anycast_resolver_$(corner).lib)
ECO_VIEW_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_SDC)

.PHONY: eco-handoff-views

eco-handoff-views: $(ECO_VIEW_LIBS) $(ECO_VIEWS_DIR)/anycast_resolver.lef

# Abstract views, one session a corner, as for the released top
# The lane's own views are named rather than LANE_LIB, which falls back to the stand-in, because
# the ECO was laid out and signed off against them.
$(ECO_VIEWS_DIR)/anycast_resolver_%.lib: $(ECO_VIEW_INPUTS) $(LANE_OWN_VIEWS)/resolver_lane_%.lib $(TOP_MK_DIR)/views.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	SDC_MODE=func ODB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_LIBS="$(ASAP7_$*_LIBS) $(LANE_OWN_VIEWS)/resolver_lane_$*.lib $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_$*.lib" \
	  VIEW_SDC=$(ECO_SDC) DESIGN_NAME=anycast_resolver VIEW_NAME=anycast_resolver_$* VIEW_LIB=$@ \
	  VIEW_LEF=$(if $(filter SS,$*),$(ECO_VIEWS_DIR)/anycast_resolver.lef) \
	  $(PNR_SCRIPT) $(TOP_MK_DIR)/views.tcl > $(ECO_VIEWS_DIR)/anycast_resolver_$*.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS_DIR)/anycast_resolver_$*.log; exit 1; }
	grep "worst slack\|views:" $(ECO_VIEWS_DIR)/anycast_resolver_$*.log

$(ECO_VIEWS_DIR)/anycast_resolver.lef: $(ECO_VIEWS_DIR)/anycast_resolver_SS.lib

# Stop on a missing ECO result rather than build the ECO from here
$(ECO_VIEW_INPUTS):
	@echo "eco views: FAIL $@ is missing, make eco-final first"
	@exit 1
