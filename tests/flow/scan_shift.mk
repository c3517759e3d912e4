# Scan shift simulation of both levels

SCAN_SHIFT_BUILD   ?= $(PROJECT_ROOT)/build/scan_shift
SCAN_SHIFT_TIMEOUT ?= 3600
LANE_SCAN_NETLIST  ?= $(LANE_RESULTS)/6_final.v
TOP_SCAN_NETLIST   ?= $(TOP_RESULTS)/6_final.v
SCAN_SHIFT_CASE    := $(PROJECT_ROOT)/tests/flow/cases/scan_se_tied_low.v

SCAN_SHIFT = $(PYTHON) $(PROJECT_ROOT)/tests/flow/scan_shift.py --timeout $(SCAN_SHIFT_TIMEOUT) \
  --model $(PROJECT_ROOT)/models/fakeram7_256x32.sv --model $(PROJECT_ROOT)/models/fakeram_256x64.sv \
  --model $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor_stimulus.sv \
  --model $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor.sv

.PHONY: lane-scan-shift top-scan-shift scan-shift-case

lane-scan-shift: scan-shift-case
	$(SCAN_SHIFT) $(LANE_SCAN_NETLIST) --top resolver_lane --chains 2 --out $(SCAN_SHIFT_BUILD)/lane

# The top's chains run through the lanes' chains, so the lane's netlist is read as well
top-scan-shift: scan-shift-case
	$(SCAN_SHIFT) $(TOP_SCAN_NETLIST) --block $(LANE_SCAN_NETLIST) --top anycast_resolver --chains 16 \
	  --out $(SCAN_SHIFT_BUILD)/top

# The case's chain 0 must pass and its chain 1, cut by a flop with SE tied low, must fail
scan-shift-case:
	@mkdir -p $(SCAN_SHIFT_BUILD)
	@status=0; $(SCAN_SHIFT) $(SCAN_SHIFT_CASE) --top scan_case --chains 2 --out $(SCAN_SHIFT_BUILD)/case \
	  > $(SCAN_SHIFT_BUILD)/case.log 2>&1 || status=$$?; \
	grep -E '^(chain|scan_shift)' $(SCAN_SHIFT_BUILD)/case.log; \
	if [ $$status -eq 1 ] && grep -q '^chain  0: .* pass' $(SCAN_SHIFT_BUILD)/case.log \
	  && grep -q '^chain  1: .* FAIL' $(SCAN_SHIFT_BUILD)/case.log; then \
	  echo "scan shift case: rejected as it must be"; \
	else \
	  echo "scan shift case: FAIL the check did not reject its bad input as expected (exit $$status)"; exit 1; \
	fi
