# -----------------------------------------------------------------------------
# eco.mk
# Timing ECO rounds to 1.2 GHz on the routed base
# -----------------------------------------------------------------------------

# Each level's routed base is copied into a folder of its own and taken
# through its rounds there. The last round's database then gets the base's
# final stage, views and reports, from the ECO constraints.

ECO_THREADS ?= 4

# Per round: added and moved cells as a share of the start's logic cells, and
# the SLVT share after it (%)
ECO_CELL_SHARE ?= 3
ECO_SLVT_SHARE ?= 28

export ECO_CELL_SHARE ECO_SLVT_SHARE

ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# $(call eco_run,FOLDER,STAGE,COMMAND): one logged and timed tool run
define eco_run
	@mkdir -p $(1)/logs $(1)/reports
	@echo "[$(notdir $(1))] $(2)"
	@/usr/bin/time -f '$(2) %e s %M kB' -o $(1)/logs/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time
endef

# The state before round N: the copied base for the first round, else the
# previous round
eco_previous = $(word $(1),base $(addprefix round_,$(2)))

# Round N of a level: the size's own script, else the eight-user design's
# script of that number, whose steps a derivative round repeats
eco_script = $(firstword $(wildcard eco/$(1)/round_$(3).tcl) eco/$(2)/round_$(3).tcl)

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

ECO_SLICE         := $(BUILD)/$(SLICE_CONFIG)_1200
ECO_SLICE_REPORTS := $(ECO_SLICE)/reports
ECO_SLICE_SDC     := eco/$(SLICE)/func.sdc
ECO_SLICE_ROUNDS  ?= 1

# Repair margins (ps). On the three-user base, sign-off read the scan_out[0]
# port path 10 ps worse than the flow after the first round (18.3 ps against
# 28.0 ps), and the setup margin covers that. Hold is repaired only where the
# edits bring it near zero.
ECO_SLICE_SETUP_MARGIN ?= 25
ECO_SLICE_HOLD_MARGIN  ?= 5

# Constraints of each mode: shift keeps the base's 10 ns
eco_slice_sdc = $(if $(filter func,$(1)),$(ECO_SLICE_SDC),$(SLICE_FLOW)/$(1).sdc)

ECO_SLICE_SPEFS := $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE)/final_$(corner).spef)
ECO_SLICE_LIBS  := $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE)/$(SLICE)_$(corner).lib)

# Copy of the routed base and its parasitics
$(eval $(call stamp,$(ECO_SLICE)/base.sum,$(SLICE_BUILD)/final.odb $(SLICE_SPEFS),))

$(ECO_SLICE)/base.odb: $(ECO_SLICE)/base.sum
	@for corner in $(SLICE_VIEW_CORNERS); do \
	    cp $(SLICE_BUILD)/final_$$corner.spef $(ECO_SLICE)/base_$$corner.spef; done
	cp $(SLICE_BUILD)/final.odb $@.tmp
	@mv $@.tmp $@

# $(call eco_slice_round,N): round N on the state before it, with the slow
# and fast parasitics of that state. It writes its own for the next round.
define eco_slice_round
$$(eval $$(call stamp,$(ECO_SLICE)/round_$(1).sum, \
    $(ECO_SLICE)/$(call eco_previous,$(1),$(ECO_SLICE_ROUNDS)).odb $(call eco_script,$(SLICE_CONFIG),$(SLICE),$(1)) eco/round.tcl \
    $(ECO_SLICE_SDC) $(COMMON), \
    $(SLICE_CORNERS) $(ECO_SLICE_SETUP_MARGIN) $(ECO_SLICE_HOLD_MARGIN) $(ECO_CELL_SHARE) $(ECO_SLVT_SHARE) \
    $(SLICE_LAYER_ADJUSTMENT)))

$(ECO_SLICE)/round_$(1).odb: $(ECO_SLICE)/round_$(1).sum | $(LIBS_SS) $(LIBS_FF)
	$$(call eco_run,$(ECO_SLICE),round_$(1),env IN=$(ECO_SLICE)/$(call eco_previous,$(1),$(ECO_SLICE_ROUNDS)).odb \
	    SPEF_SS=$(ECO_SLICE)/$(call eco_previous,$(1),$(ECO_SLICE_ROUNDS))_slow.spef \
	    SPEF_FF=$(ECO_SLICE)/$(call eco_previous,$(1),$(ECO_SLICE_ROUNDS))_fast.spef \
	    OUT=$$@.tmp.odb SPEF_OUT_SS=$(ECO_SLICE)/round_$(1)_slow.spef.tmp \
	    SPEF_OUT_FF=$(ECO_SLICE)/round_$(1)_fast.spef.tmp CORNERS="$(SLICE_CORNERS)" \
	    ECO_SDC=$(ECO_SLICE_SDC) REPORTS=$(ECO_SLICE_REPORTS) ECO_SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) $(ECO_OPENROAD) $(call eco_script,$(SLICE_CONFIG),$(SLICE),$(1)))
	@for corner in slow fast; do mv $(ECO_SLICE)/round_$(1)_$$$$corner.spef.tmp $(ECO_SLICE)/round_$(1)_$$$$corner.spef; done
	@mv $$@.tmp.odb $$@
endef

$(foreach round,$(ECO_SLICE_ROUNDS),$(eval $(call eco_slice_round,$(round))))

ECO_SLICE_LAST := $(ECO_SLICE)/round_$(lastword $(ECO_SLICE_ROUNDS)).odb

# Final database, DEF, netlist and parasitics, by the base's final stage
$(eval $(call stamp,$(ECO_SLICE)/final.sum,$(ECO_SLICE_LAST) $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/report.tcl \
    $(ECO_SLICE_SDC) $(COMMON),$(SLICE_CORNERS)))

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/final.sum | $(LIBS_SS) $(LIBS_FF)
	$(call eco_run,$(ECO_SLICE),final,env IN=$(ECO_SLICE_LAST) OUT=$@.tmp.odb REPORTS=$(ECO_SLICE_REPORTS) \
	    CORNERS="$(SLICE_CORNERS)" SLICE_SDC=$(ECO_SLICE_SDC) DEF=$(ECO_SLICE)/final.def.tmp \
	    NETLIST=$(ECO_SLICE)/final.v.tmp SPEF_FILES="$(addsuffix .tmp,$(ECO_SLICE_SPEFS))" \
	    $(ECO_OPENROAD) $(SLICE_FLOW)/final.tcl)
	@for file in $(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE_SPEFS); do mv $$file.tmp $$file; done
	@mv $@.tmp.odb $@

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE_SPEFS): $(ECO_SLICE)/final.odb
	@test -f $@

# GDS, with the technology file's LEF paths counted from this folder
$(ECO_SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_SLICE)
	sed -i 's|<layer-properties_file>asap7.lyp<|<layer-properties_file>$(PLATFORM_DIR)/KLayout/asap7.lyp<|' $@.tmp
	@mv $@.tmp $@

$(eval $(call stamp,$(ECO_SLICE)/gds.sum,$(ECO_SLICE)/final.def $(ECO_SLICE)/klayout.lyt $(SLICE_CELL_GDS),$(SLICE_GDS_EMPTY)))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/gds.sum
	$(call eco_run,$(ECO_SLICE),gds,env GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' klayout -zz -rd design_name=$(SLICE) \
	    -rd in_def=$(ECO_SLICE)/final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q "\[ERROR\]" $(ECO_SLICE)/logs/gds.log
	@mv $@.tmp.gds $@

# Abstract
$(eval $(call stamp,$(ECO_SLICE)/lef.sum,$(ECO_SLICE)/final.odb $(SLICE_FLOW)/views.tcl $(COMMON),))

$(ECO_SLICE)/$(SLICE).lef: $(ECO_SLICE)/lef.sum
	$(call eco_run,$(ECO_SLICE),lef,env IN=$(ECO_SLICE)/final.odb LEF=$@.tmp $(ECO_OPENROAD) $(SLICE_FLOW)/views.tcl)
	@mv $@.tmp $@

# Timing models, each in a session with its corner alone, from the ECO
# constraints without the port driving cell
define eco_slice_view
$$(eval $$(call stamp,$(ECO_SLICE)/view_$(1).sum,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final_$(1).spef \
    $(SLICE_FLOW)/views.tcl $(ECO_SLICE_SDC) $(COMMON),))

$(ECO_SLICE)/$(SLICE)_$(1).lib: $(ECO_SLICE)/view_$(1).sum | $(LIBS_$(call view_tag,$(1)))
	$$(call eco_run,$(ECO_SLICE),view_$(1),env IN=$(ECO_SLICE)/final.odb SPEF=$(ECO_SLICE)/final_$(1).spef \
	    CORNERS=$(call view_tag,$(1)) SLICE_SDC=$(ECO_SLICE_SDC) VIEW_SDC=$(ECO_SLICE)/view_$(1).sdc \
	    LIBRARY=$(SLICE)_$(1) LIB=$$@.tmp $(ECO_OPENROAD) $(SLICE_FLOW)/views.tcl)
	@mv $$@.tmp $$@
endef

$(foreach corner,$(SLICE_VIEW_CORNERS),$(eval $(call eco_slice_view,$(corner))))

# Slack and clocks for each mode and corner, each in a session of its own
define eco_slice_report
$$(eval $$(call stamp,$(ECO_SLICE)/report_$(1)_$(2).sum,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final_$(2).spef \
    $(SLICE_FLOW)/final_report.tcl $(SLICE_FLOW)/clock.tcl $(SLICE_FLOW)/report.tcl $(call eco_slice_sdc,$(1)) \
    $(COMMON),))

$(ECO_SLICE_REPORTS)/final_$(1)_$(2).rpt: $(ECO_SLICE)/report_$(1)_$(2).sum | $(LIBS_$(call view_tag,$(2)))
	$$(call eco_run,$(ECO_SLICE),report_$(1)_$(2),env IN=$(ECO_SLICE)/final.odb SPEF=$(ECO_SLICE)/final_$(2).spef \
	    CORNERS=$(call view_tag,$(2)) CORNER=$(2) MODE=$(1) MODE_SDC=$(call eco_slice_sdc,$(1)) \
	    REPORT=$$@.tmp $(ECO_OPENROAD) $(SLICE_FLOW)/final_report.tcl)
	@mv $$@.tmp $$@
endef

$(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_VIEW_CORNERS), \
    $(eval $(call eco_slice_report,$(mode),$(corner)))))

ECO_SLICE_FINAL_REPORTS := $(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_VIEW_CORNERS), \
    $(ECO_SLICE_REPORTS)/final_$(mode)_$(corner).rpt))

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

ECO_TOP         := $(BUILD)/$(TOP_CONFIG)_1200
ECO_TOP_REPORTS := $(ECO_TOP)/reports
ECO_TOP_SDC     := eco/$(TOP)/func.sdc
ECO_TOP_ROUNDS  ?= 1

# Repair margins (ps), as the slice's
ECO_TOP_SETUP_MARGIN ?= 25
ECO_TOP_HOLD_MARGIN  ?= 5

# 1: the clock nets' non-default rule is taken off before the round's
# detailed route (see size.mk)
ECO_TOP_CLEAR_NDR ?= 0

eco_top_sdc = $(if $(filter func,$(1)),$(ECO_TOP_SDC),$(TOP_FLOW)/$(1).sdc)

ECO_TOP_SPEFS := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/final_$(corner).spef)

# The slices by their 1.2 GHz views
ECO_TOP_SLICE_MODELS := $(ECO_SLICE)/$(SLICE).lef $(ECO_SLICE_LIBS)
ECO_TOP_ENV = REPORTS=$(ECO_TOP_REPORTS) SLICE_LIB_SS=$(ECO_SLICE)/$(SLICE)_slow.lib \
    SLICE_LIB_TT=$(ECO_SLICE)/$(SLICE)_typical.lib SLICE_LIB_FF=$(ECO_SLICE)/$(SLICE)_fast.lib \
    TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)

$(eval $(call stamp,$(ECO_TOP)/base.sum,$(TOP_BUILD)/final.odb $(TOP_SPEFS),))

$(ECO_TOP)/base.odb: $(ECO_TOP)/base.sum
	@for corner in $(TOP_VIEW_CORNERS); do \
	    cp $(TOP_BUILD)/final_$$corner.spef $(ECO_TOP)/base_$$corner.spef; done
	cp $(TOP_BUILD)/final.odb $@.tmp
	@mv $@.tmp $@

define eco_top_round
$$(eval $$(call stamp,$(ECO_TOP)/round_$(1).sum, \
    $(ECO_TOP)/$(call eco_previous,$(1),$(ECO_TOP_ROUNDS)).odb $(call eco_script,$(TOP_CONFIG),$(TOP),$(1)) eco/round.tcl \
    $(ECO_TOP_SDC) $(TOP_COMMON) $(ECO_TOP_SLICE_MODELS), \
    $(TOP_CORNERS) $(ECO_TOP_SETUP_MARGIN) $(ECO_TOP_HOLD_MARGIN) $(ECO_CELL_SHARE) $(ECO_SLVT_SHARE) \
    $(TOP_LAYER_ADJUSTMENT)$(if $(filter 1,$(ECO_TOP_CLEAR_NDR)), clear_ndr)))

$(ECO_TOP)/round_$(1).odb: $(ECO_TOP)/round_$(1).sum | $(LIBS_SS) $(LIBS_FF)
	$$(call eco_run,$(ECO_TOP),round_$(1),env IN=$(ECO_TOP)/$(call eco_previous,$(1),$(ECO_TOP_ROUNDS)).odb \
	    SPEF_SS=$(ECO_TOP)/$(call eco_previous,$(1),$(ECO_TOP_ROUNDS))_slow.spef \
	    SPEF_FF=$(ECO_TOP)/$(call eco_previous,$(1),$(ECO_TOP_ROUNDS))_fast.spef \
	    OUT=$$@.tmp.odb SPEF_OUT_SS=$(ECO_TOP)/round_$(1)_slow.spef.tmp \
	    SPEF_OUT_FF=$(ECO_TOP)/round_$(1)_fast.spef.tmp CORNERS="$(TOP_CORNERS)" \
	    TOP_SDC=$(ECO_TOP_SDC) $(ECO_TOP_ENV) ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_CLEAR_NDR=$(ECO_TOP_CLEAR_NDR) \
	    $(ECO_OPENROAD) $(call eco_script,$(TOP_CONFIG),$(TOP),$(1)))
	@for corner in slow fast; do mv $(ECO_TOP)/round_$(1)_$$$$corner.spef.tmp $(ECO_TOP)/round_$(1)_$$$$corner.spef; done
	@mv $$@.tmp.odb $$@
endef

$(foreach round,$(ECO_TOP_ROUNDS),$(eval $(call eco_top_round,$(round))))

ECO_TOP_LAST := $(ECO_TOP)/round_$(lastword $(ECO_TOP_ROUNDS)).odb

$(eval $(call stamp,$(ECO_TOP)/final.sum,$(ECO_TOP_LAST) $(TOP_FLOW)/final.tcl $(TOP_LATE_SCRIPTS) $(ECO_TOP_SDC) \
    $(TOP_COMMON) $(ECO_TOP_SLICE_MODELS),$(TOP_CORNERS)))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sum | $(LIBS_SS) $(LIBS_FF)
	$(call eco_run,$(ECO_TOP),final,env IN=$(ECO_TOP_LAST) OUT=$@.tmp.odb CORNERS="$(TOP_CORNERS)" $(ECO_TOP_ENV) \
	    TOP_SDC=$(ECO_TOP_SDC) DEF=$(ECO_TOP)/final.def.tmp NETLIST=$(ECO_TOP)/final.v.tmp \
	    SPEF_FILES="$(addsuffix .tmp,$(ECO_TOP_SPEFS))" $(ECO_OPENROAD) $(TOP_FLOW)/final.tcl)
	@for file in $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP_SPEFS); do mv $$file.tmp $$file; done
	@mv $@.tmp.odb $@

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP_SPEFS): $(ECO_TOP)/final.odb
	@test -f $@

# GDS with the 1.2 GHz slice merged in
$(eval $(call stamp,$(ECO_TOP)/lyt.sum,$(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_SLICE)/$(SLICE).lef,))

$(ECO_TOP)/klayout.lyt: $(ECO_TOP)/lyt.sum
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@.tmp --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_SLICE)/$(SLICE).lef \
	    --reference-dir $(ECO_TOP)
	sed -i 's|<layer-properties_file>asap7.lyp<|<layer-properties_file>$(PLATFORM_DIR)/KLayout/asap7.lyp<|' $@.tmp
	@mv $@.tmp $@

$(eval $(call stamp,$(ECO_TOP)/gds.sum,$(ECO_TOP)/final.def $(ECO_TOP)/klayout.lyt $(TOP_CELL_GDS) \
    $(ECO_SLICE)/final.gds,$(TOP_GDS_EMPTY)))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sum
	$(call eco_run,$(ECO_TOP),gds,env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(ECO_TOP)/final.def -rd in_files="$(TOP_CELL_GDS) $(ECO_SLICE)/final.gds" -rd seal_file= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q "\[ERROR\]" $(ECO_TOP)/logs/gds.log
	@mv $@.tmp.gds $@

# Abstract and timing models of the top, each model in a session with its
# corner alone and the slice's 1.2 GHz model of that corner
$(eval $(call stamp,$(ECO_TOP)/lef.sum,$(ECO_TOP)/final.odb $(TOP_FLOW)/views.tcl $(TOP_COMMON),))

$(ECO_TOP)/$(TOP).lef: $(ECO_TOP)/lef.sum
	$(call eco_run,$(ECO_TOP),lef,env IN=$(ECO_TOP)/final.odb LEF=$@.tmp $(ECO_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $@.tmp $@

define eco_top_view
$$(eval $$(call stamp,$(ECO_TOP)/view_$(1).sum,$(ECO_TOP)/final.odb $(ECO_TOP)/final_$(1).spef \
    $(TOP_FLOW)/views.tcl $(ECO_TOP_SDC) $(TOP_COMMON) $(ECO_SLICE)/$(SLICE)_$(1).lib,))

$(ECO_TOP)/$(TOP)_$(1).lib: $(ECO_TOP)/view_$(1).sum | $(LIBS_$(call top_tag,$(1)))
	$$(call eco_run,$(ECO_TOP),view_$(1),env IN=$(ECO_TOP)/final.odb SPEF=$(ECO_TOP)/final_$(1).spef \
	    CORNERS=$(call top_tag,$(1)) SLICE_LIB=$(ECO_SLICE)/$(SLICE)_$(1).lib TOP_SDC=$(ECO_TOP_SDC) \
	    VIEW_SDC=$(ECO_TOP)/view_$(1).sdc LIBRARY=$(TOP)_$(1) LIB=$$@.tmp $(ECO_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $$@.tmp $$@
endef

$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call eco_top_view,$(corner))))

ECO_TOP_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/$(TOP)_$(corner).lib)

define eco_top_report
$$(eval $$(call stamp,$(ECO_TOP)/report_$(1)_$(2).sum,$(ECO_TOP)/final.odb $(ECO_TOP)/final_$(2).spef \
    $(TOP_FLOW)/final_report.tcl $(TOP_LATE_SCRIPTS) $(call eco_top_sdc,$(1)) $(TOP_COMMON) $(ECO_TOP_SLICE_MODELS),))

$(ECO_TOP_REPORTS)/final_$(1)_$(2).rpt: $(ECO_TOP)/report_$(1)_$(2).sum | $(LIBS_$(call top_tag,$(2)))
	$$(call eco_run,$(ECO_TOP),report_$(1)_$(2),env IN=$(ECO_TOP)/final.odb SPEF=$(ECO_TOP)/final_$(2).spef \
	    CORNERS=$(call top_tag,$(2)) CORNER=$(2) MODE=$(1) $(ECO_TOP_ENV) TOP_SDC=$(call eco_top_sdc,$(1)) \
	    REPORT=$$@.tmp $(ECO_OPENROAD) $(TOP_FLOW)/final_report.tcl)
	@mv $$@.tmp $$@
endef

$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS), \
    $(eval $(call eco_top_report,$(mode),$(corner)))))

ECO_TOP_FINAL_REPORTS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS), \
    $(ECO_TOP_REPORTS)/final_$(mode)_$(corner).rpt))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco-slice eco-views eco-top

eco-slice: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds
eco-views: eco-slice $(ECO_SLICE)/$(SLICE).lef $(ECO_SLICE_LIBS) $(ECO_SLICE_FINAL_REPORTS)
eco-top: eco-views $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP_FINAL_REPORTS) $(ECO_TOP)/$(TOP).lef \
    $(ECO_TOP_LIBS)

# -----------------------------------------------------------------------------
# Route probe
# -----------------------------------------------------------------------------

# Detailed route of a routed top with no edit, with or without the clock
# nets' non-default rule (eco/route_probe.tcl)
PROBE_CLEAR_NDR ?= 0

.PHONY: route-probe
route-probe: | $(LIBS_SS)
	@test -n "$(PROBE_IN)" -a -n "$(PROBE_OUT)" || { echo "route-probe needs PROBE_IN and PROBE_OUT"; exit 1; }
	@mkdir -p $(PROBE_OUT)
	env IN=$(PROBE_IN) OUT=$(PROBE_OUT) CLEAR_NDR=$(PROBE_CLEAR_NDR) CORNERS=SS \
	    $(ECO_OPENROAD) eco/route_probe.tcl > $(PROBE_OUT)/route_probe.log 2>&1
	@grep "Number of violations" $(PROBE_OUT)/route_probe.log
