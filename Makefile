# -----------------------------------------------------------------------------
# Makefile
# Implementation flow of Jishui-FLM
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

BUILD     := build
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

include flow/size.mk
include flow/common/platform.mk
include flow/flm_slice/flm_slice.mk

# Top level: its fragment adds its stages and names its own targets in
# TOP_SYNTH, TOP_PLACE and TOP_CI, which the targets below then build.
-include flow/jishui_flm.mk
-include flow/checks.mk
-include eco/eco.mk
-include eco/meco1/meco.mk

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all synth place handoff measure signoff signoff-size ci clean

# Both sizes side by side, each in a make of its own with its output in a log
# under build/, then both logs. Each size's own targets build one size, the
# eight-user design by default and the derivative with USERS_PER_SLICE=3.
# Each size's make runs two stages at a time where they are independent (a
# slice's views beside its 1.2 GHz round, a top's round beside its metal
# revision). Every stage keeps its own thread count, so the results do not
# depend on it.
SIZES      := 2 3
SIZE_JOBS  ?= 2

# $(call both_sizes,TARGET)
both_sizes = \
	mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory shared-files || exit 1; \
	rm -f $(BUILD)/$(1).failed; \
	for size in $(SIZES); do \
	    { $(MAKE) --no-print-directory -j $(SIZE_JOBS) USERS_PER_SLICE=$$size $(1) > $(BUILD)/$(1)_users$$size.log 2>&1 \
	      || echo $$size >> $(BUILD)/$(1).failed; } & \
	done; \
	wait; \
	for size in $(SIZES); do echo "== make USERS_PER_SLICE=$$size $(1)"; cat $(BUILD)/$(1)_users$$size.log; done; \
	test ! -s $(BUILD)/$(1).failed || { echo "$(1) failed at USERS_PER_SLICE=$$(cat $(BUILD)/$(1).failed | tr '\n' ' ')"; status=1; }; \
	exit $$status

all:
	@$(call both_sizes,handoff)

# Files that both sizes read from one place, made before the two builds
# start: two makes unpacking the same Liberty file at once collide on its
# temporary copy
.PHONY: shared-files
shared-files: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) meco-sources

synth: slice-synth $(TOP_SYNTH)

place: slice-place $(TOP_PLACE)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Database, GDS, abstract, timing models, netlist, parasitics and constraints of each
# level of this size, gathered under build/handoff by configuration name: the
# base revision in CONFIG/, the 1.2 GHz revision in CONFIG_1200/
HANDOFF := $(BUILD)/handoff

# $(call handoff_level,BUILD FOLDER,LEVEL,HANDOFF FOLDER,FUNC SDC)
define handoff_level
	@mkdir -p $(3)
	cp $(1)/final.odb $(3)/$(2).odb
	cp $(1)/final.gds $(3)/$(2).gds
	cp $(1)/$(2).lef $(3)/
	cp $(1)/$(2)_*.lib $(3)/
	cp $(1)/final.v $(3)/$(2).v
	for corner in slow typical fast; do cp $(1)/final_$$corner.spef $(3)/$(2)_$$corner.spef; done
	cp $(4) $(3)/$(2)_func.sdc
	cp flow/$(2)/scan_shift.sdc $(3)/$(2)_scan_shift.sdc
endef

handoff: slice-views top-views eco-top meco meco-1200
	$(call handoff_level,$(SLICE_BUILD),$(SLICE),$(HANDOFF)/$(SLICE_CONFIG),flow/$(SLICE)/func.sdc)
	$(call handoff_level,$(TOP_BUILD),$(TOP),$(HANDOFF)/$(TOP_CONFIG),flow/$(TOP)/func.sdc)
	$(call handoff_level,$(ECO_SLICE),$(SLICE),$(HANDOFF)/$(SLICE_CONFIG)_1200,$(ECO_SLICE_SDC))
	$(call handoff_level,$(ECO_TOP),$(TOP),$(HANDOFF)/$(TOP_CONFIG)_1200,$(ECO_TOP_SDC))
	$(call handoff_level,$(MECO_TOP),$(TOP),$(HANDOFF)/$(TOP_CONFIG)_meco1,flow/$(TOP)/func.sdc)
	$(call handoff_level,$(MECO_TOP_1200),$(TOP),$(HANDOFF)/$(TOP_CONFIG)_1200_meco1,$(ECO_TOP_SDC))
	@ls -l $(HANDOFF)/$(SLICE_CONFIG)* $(HANDOFF)/$(TOP_CONFIG)*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project's own measurements on the routed databases of both revisions:
# routed utilization of the slice rectangle (56% within one point), SRAM
# places and orientations, pin sides, layers, channels and spine, scan chains,
# and the SLVT share against 20% in the base and 28% after the ECO
SLICE_ROUTED_BAND ?= 55 57
SLVT_LIMIT        ?= 20

# Spare clusters of each level: the grid, and at the top the group beside
# the ring node's response register, within 20 um
SLICE_SPARES = --spares $$(( $(word 1,$(SLICE_SPARE_GRID)) * $(word 2,$(SLICE_SPARE_GRID)) ))
TOP_SPARES   = --spares $$(( $(word 1,$(TOP_SPARE_GRID)) * $(word 2,$(TOP_SPARE_GRID)) + $(TOP_SPARE_NEAR) )) \
               --spares-near $(TOP_SPARE_NEAR) 20

# $(call measure_levels,SLICE ODB,TOP ODB,SLVT LIMIT,TOP SPARE GATES IN USE):
# no spare gate is in use but in a metal revision's top
measure_levels = \
	openroad -python -exit -threads $(THREADS) tests/check_floorplan.py --level slice \
	    --odb $(1) --settings flow/flm_slice/flm_slice.mk \
	    --settings flow/flm_slice/floorplan.py --settings flow/common/platform.tcl \
	    --layers-proc set_slice_layers --limits signoff/$(SLICE_CONFIG).limits.toml \
	    --util $(SLICE_ROUTED_BAND) --slvt $(3) --legal $(SLICE_SPARES) --spares-used 0 || status=1; \
	openroad -python -exit -threads $(THREADS) tests/check_floorplan.py --level top \
	    --odb $(2) --settings flow/jishui_flm.mk --settings flow/common/platform.tcl \
	    --layers-proc set_top_layers --limits signoff/$(TOP_CONFIG).limits.toml \
	    --halo 1.08 1.08 --slvt $(3) --legal $(TOP_SPARES) $(if $(4),--spares-used $(4)) || status=1

.PHONY: measure-1200

measure:
	@status=0; \
	$(call measure_levels,$(SLICE_BUILD)/final.odb,$(TOP_BUILD)/final.odb,$(SLVT_LIMIT),0); \
	exit $$status

measure-1200:
	@status=0; \
	$(call measure_levels,$(ECO_SLICE)/final.odb,$(ECO_TOP)/final.odb,$(ECO_SLVT_SHARE),0); \
	exit $$status

# Both sizes, each with both revisions of every level from RTL to GDS and
# views and the metal revision of each top, then sign-off of its six
# configurations and the project's own checks. In each revision the slice
# runs first, since both tops read its report, then the base top and its
# metal revision side by side. Every step runs even when an earlier one fails.
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?= --record
CI_OUT         := $(BUILD)/signoff
SIZE_FAILED    := $(CI_OUT)/failed_users$(USERS_PER_SLICE)

# The sign-off runs of both sizes share SIGNOFF_SLOTS places, each a lock
# file, since a top's run takes about 8 GB and six at once ran out of memory
SIGNOFF_SLOTS ?= 4
SLOT_DIR      := $(CI_OUT)/slots

# $(call signoff_one,CONFIG): one configuration in the first free place,
# output to a log in the run's folder
signoff_one = \
	while :; do \
	    for slot in $$(seq $(SIGNOFF_SLOTS)); do \
	        result=0; \
	        flock -n -E 200 $(SLOT_DIR)/$$slot signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) \
	            $(SIGNOFF_RECORD) --out $(CI_OUT)/$(1) > $(CI_OUT)/$(1).log 2>&1 || result=$$?; \
	        [ $$result -eq 200 ] || break; \
	    done; \
	    [ $$result -eq 200 ] || break; \
	    sleep 20; \
	done; \
	[ $$result -eq 0 ] || echo $(1) >> $(SIZE_FAILED)

# $(call signoff_chain,SLICE CONFIG,TOP CONFIG,METAL CONFIG): in the background
signoff_chain = \
	{ $(call signoff_one,$(1)); { $(call signoff_one,$(2)); } & { $(call signoff_one,$(3)); } & wait; } &

SIZE_CONFIGS := $(SLICE_CONFIG) $(TOP_CONFIG) $(TOP_CONFIG)_meco1 \
                $(SLICE_CONFIG)_1200 $(TOP_CONFIG)_1200 $(TOP_CONFIG)_1200_meco1

signoff:
	@$(call both_sizes,signoff-size)

signoff-size: handoff
	@status=0; \
	mkdir -p $(CI_OUT) $(SLOT_DIR); rm -f $(SIZE_FAILED); \
	$(call signoff_chain,$(SLICE_CONFIG),$(TOP_CONFIG),$(TOP_CONFIG)_meco1) \
	$(call signoff_chain,$(SLICE_CONFIG)_1200,$(TOP_CONFIG)_1200,$(TOP_CONFIG)_1200_meco1) \
	wait; \
	for config in $(SIZE_CONFIGS); do \
	    echo "== signoff run signoff/$$config.toml"; cat $(CI_OUT)/$$config.log; done; \
	test ! -s $(SIZE_FAILED) || { echo "sign-off failed: $$(cat $(SIZE_FAILED) | tr '\n' ' ')"; status=1; }; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory measure-1200 || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory scan-sim-1200 || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-timing-1200 || status=1; \
	$(MAKE) --no-print-directory measure-meco || status=1; \
	$(MAKE) --no-print-directory scan-sim-meco || status=1; \
	$(MAKE) --no-print-directory four-state-meco || status=1; \
	$(MAKE) --no-print-directory flat-timing-meco || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function and constraints of both levels, the slice through global placement
# with its flow checks, and the floorplan and scan targets on that database.
# The twelve-user derivative gets its function runs and the constraint checks
# on its synthesized netlists; its mutants and coverage run in make signoff.

.PHONY: ci-function ci-early ci-floorplan ci-model ci-derivative ci-meco

ci: ci-function slice-ci $(TOP_CI) ci-early ci-floorplan ci-model ci-derivative ci-meco

ci-function:
	signoff lock
	signoff run signoff/jishui_flm.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_jishui_flm
	signoff run signoff/flm_slice.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_flm_slice

ci-early: slice-global-place top-synth
	signoff run signoff/flm_slice.toml --early $(SLICE_BUILD)/stitch.odb \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_flm_slice_early
	signoff run signoff/jishui_flm.toml --early $(TOP_BUILD)/synth.v \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_jishui_flm_early

# Utilization band after global placement, around the 52.7% of the outline
# that routed at 55.5% (slice_route_5)
CI_UTILIZATION_BAND ?= 51 55

ci-floorplan: slice-global-place
	openroad -python -exit -threads $(THREADS) tests/check_floorplan.py --level slice \
	    --odb $(SLICE_BUILD)/stitch.odb --settings flow/flm_slice/flm_slice.mk \
	    --settings flow/flm_slice/floorplan.py --settings flow/common/platform.tcl \
	    --layers-proc set_slice_layers --limits signoff/flm_slice.limits.toml \
	    --util $(CI_UTILIZATION_BAND) --slvt $(SLVT_LIMIT) $(SLICE_SPARES) --spares-used 0
	python3 -m pytest -q tests/test_check_floorplan.py

# Derivative slice after global placement: a band around the 53.0% that it
# read there in run flm12_slice_route_1
CI_DERIVATIVE_BAND ?= 51 55

ci-derivative:
	signoff run signoff/jishui_flm12.toml --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_jishui_flm12
	signoff run signoff/flm12_slice.toml --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_flm12_slice
	$(MAKE) --no-print-directory USERS_PER_SLICE=3 slice-global-place top-synth
	signoff run signoff/flm12_slice.toml --early $(BUILD)/flm12_slice/stitch.odb \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_flm12_slice_early
	signoff run signoff/jishui_flm12.toml --early $(BUILD)/jishui_flm12/synth.v \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_jishui_flm12_early
	openroad -python -exit -threads $(THREADS) tests/check_floorplan.py --level slice \
	    --odb $(BUILD)/flm12_slice/stitch.odb --settings flow/flm_slice/flm_slice.mk \
	    --settings flow/flm_slice/floorplan.py --settings flow/common/platform.tcl \
	    --layers-proc set_slice_layers --limits signoff/flm12_slice.limits.toml \
	    --util $(CI_DERIVATIVE_BAND) --slvt $(SLVT_LIMIT) --spares 60 --spares-used 0

# Metal revision 1: the patched RTL and bench of the eight-user top
ci-meco: meco-sources
	signoff run signoff/jishui_flm_meco1.toml --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_jishui_flm_meco1

ci-model:
	python3 -m pytest -q model/test_flm_model.py tests/test_checks.py tests/test_flat_timing.py

clean:
	rm -rf $(BUILD)/*
