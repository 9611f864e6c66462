# -----------------------------------------------------------------------------
# checks.mk
# Scan shift, four-state and flat timing checks
# -----------------------------------------------------------------------------

CHECKS_BUILD  := $(BUILD)/$(CHECKS_NAME)
CHECK_THREADS ?= 4

# Each check reads the latest stitched database of its level as it stands and
# never rebuilds it, so run it after the flow has written one.
SCAN_STAGES    := final route global_route cts placed repair_timing repair_design stitch
latest_odb      = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(BUILD)/$(1)/$(stage).odb)))
SCAN_SLICE_ODB ?= $(call latest_odb,$(SLICE_CONFIG))
SCAN_TOP_ODB   ?= $(call latest_odb,$(TOP_CONFIG))

# A deliberate fault in a copy of the netlist, to see a check fail:
# SCAN_SLICE_FAULT or SCAN_TOP_FAULT as link:CHAIN:INDEX, enable:CHAIN:INDEX
# or skip:CHAIN:INDEX, and FOUR_STATE_FAULT as slice:PATTERN or top:PATTERN.
SCAN_SLICE_FAULT ?=
SCAN_TOP_FAULT   ?=
FOUR_STATE_FAULT ?=

FOUR_STATE_SLICE_NETLIST ?= $(SLICE_BUILD)/synth.v
FOUR_STATE_TOP_NETLIST   ?= $(TOP_BUILD)/synth.v

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-1200 four-state checks-test

scan-sim-slice:
	python3 tests/scan_shift.py --level slice --odb "$(SCAN_SLICE_ODB)" --out $(CHECKS_BUILD)/scan_slice \
	    --threads $(CHECK_THREADS) $(if $(SCAN_SLICE_FAULT),--fault $(SCAN_SLICE_FAULT))

scan-sim-top:
	python3 tests/scan_shift.py --level top --odb "$(SCAN_TOP_ODB)" --out $(CHECKS_BUILD)/scan_top \
	    --threads $(CHECK_THREADS) $(if $(SCAN_TOP_FAULT),--fault $(SCAN_TOP_FAULT))

# Both levels run even when the first fails
scan-sim:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-slice || status=1; \
	$(MAKE) --no-print-directory scan-sim-top || status=1; \
	exit $$status

# The same on the 1.2 GHz revision's databases
scan-sim-1200:
	@$(MAKE) --no-print-directory scan-sim SCAN_SLICE_ODB=$(ECO_SLICE)/final.odb \
	    SCAN_TOP_ODB=$(ECO_TOP)/final.odb CHECKS_BUILD=$(CHECKS_BUILD)_1200

four-state:
	python3 tests/four_state.py --out $(CHECKS_BUILD)/four_state --users-per-slice $(USERS_PER_SLICE) \
	    --slice-netlist $(FOUR_STATE_SLICE_NETLIST) --top-netlist $(FOUR_STATE_TOP_NETLIST) \
	    $(if $(FOUR_STATE_FAULT),--fault '$(FOUR_STATE_FAULT)')

# Both checks on small and faulty inputs, each expected to fail where it should
checks-test:
	python3 -m pytest -q tests/test_checks.py tests/test_flat_timing.py

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# Routed netlists and parasitics of both levels as they stand, with one sta
# session for each mode and corner, for the base at 868 ps and for the 1.2 GHz
# revision at 833 ps with its own functional constraints. Only the Liberty files are unpacked here.
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in scan_shift the lane registers would go untimed. There each
# gate's own test enable pin is set to 0, which leaves its enable free and
# lets the clock through. scan_en and scan_mode stay at 1 everywhere else.
FLAT_TIMING_MODES   ?= func,scan_shift
FLAT_TIMING_CORNERS ?= slow,fast

.PHONY: flat-timing flat-timing-1200

flat-timing: $(LIBS_SS) $(LIBS_FF)
	python3 tests/flat_timing.py --out $(CHECKS_BUILD)/flat_timing \
	    --top-netlist $(TOP_BUILD)/final.v --slice-netlist $(SLICE_BUILD)/final.v \
	    --top-spef-dir $(TOP_BUILD) --slice-spef-dir $(SLICE_BUILD) \
	    --modes $(FLAT_TIMING_MODES) --corners $(FLAT_TIMING_CORNERS) --gate-test-pin scan_shift=ICG*:SE

flat-timing-1200: $(LIBS_SS) $(LIBS_FF)
	python3 tests/flat_timing.py --out $(CHECKS_BUILD)/flat_timing_1200 \
	    --top-netlist $(ECO_TOP)/final.v --slice-netlist $(ECO_SLICE)/final.v \
	    --top-spef-dir $(ECO_TOP) --slice-spef-dir $(ECO_SLICE) \
	    --sdc func=$(ECO_TOP_SDC) \
	    --modes $(FLAT_TIMING_MODES) --corners $(FLAT_TIMING_CORNERS) --gate-test-pin scan_shift=ICG*:SE
