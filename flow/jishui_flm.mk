# -----------------------------------------------------------------------------
# jishui_flm.mk
# Stages of the top level, from RTL to GDS
# -----------------------------------------------------------------------------

TOP           := jishui_flm
TOP_BUILD     := $(BUILD)/$(TOP_CONFIG)
TOP_FLOW      := flow/$(TOP)
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_REPORTS   := $(TOP_BUILD)/reports
TOP_THREADS   ?= 4

TOP_RTL ?= $(SLICE_RTL) \
           $(addprefix rtl/,flm_ingress.sv flm_segment_store.sv flm_segment_loader.sv \
             flm_epoch.sv flm_sum_tree.sv flm_ring_node.sv jishui_flm.sv)

# Synthesis target and ABC script, as the slice's
TOP_ABC_PERIOD ?= 800
TOP_ABC_SCRIPT ?= $(SLICE_ABC_SCRIPT)

# Spine: routed utilization as in the slices, and the growth from the scan
# netlist to routing
TOP_UTILIZATION ?= 0.56
TOP_GROWTH      ?= 1.16

# Placement density and repair margin
TOP_DENSITY      ?= 0.60
TOP_SETUP_MARGIN ?= 40

# Slice views from the slice's own routed database: the abstract and the slow
# corner's timing model, which every placement stage reads
TOP_SLICE_LEF ?= $(SLICE_BUILD)/flm_slice.lef
TOP_SLICE_LIB ?= $(SLICE_BUILD)/flm_slice_slow.lib
TOP_SLICE_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# Slice power for the top's drop estimate, about 60 mA at 0.7 V
TOP_SLICE_POWER_MW ?= 42

# Spares in the spine: a grid of two columns, and a group of clusters beside
# the ring node's response register, where the first metal change lands
TOP_SPARE_GRID ?= 2 3
TOP_SPARE_NEAR ?= 6

TOP_SDC := $(TOP_FLOW)/func.sdc

# The top's own scan chains, on scan_in[8] to scan_in[10]
TOP_SCAN_CHAIN := clk_core:8 clk_axis:9 clk_ring:10

export TOP_UTILIZATION TOP_GROWTH TOP_DENSITY TOP_SETUP_MARGIN TOP_SDC

# $(call top_run,STAGE,COMMAND): one logged and timed tool run
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "[$(TOP)] $(1)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(TOP_LOGS)/$(1).time $(2) > $(TOP_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(TOP_LOGS)/$(1).log; exit 1; }
	@cat $(TOP_LOGS)/$(1).time
endef

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# -----------------------------------------------------------------------------
# Synthesis, with the slices as black boxes
# -----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP_BUILD)/synth.sum,flow/synth.tcl flow/common/platform.mk $(TOP_RTL), \
    $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE) $(TOP_ABC_PERIOD) $(TOP_ABC_SCRIPT) $(RTL_DEFINES)))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum | $(SYNTH_LIBS)
	$(call top_run,synth,env TOP=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES=$(SLICE) NETLIST=$@.tmp \
	    REPORTS=$(TOP_REPORTS) ABC_PERIOD=$(TOP_ABC_PERIOD) ABC_SCRIPT=$(TOP_ABC_SCRIPT) yosys -c flow/synth.tcl)
	@mv $@.tmp $@
	@grep -E "Number of cells|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -n 2

# -----------------------------------------------------------------------------
# Placement stages: each reads the previous database and writes its own
# -----------------------------------------------------------------------------

TOP_COMMON := flow/common/platform.tcl flow/common/platform.mk
TOP_ENV     = REPORTS=$(TOP_REPORTS) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
              SCAN_CHAINS="$(TOP_SCAN_CHAIN)" SLICE_POWER_MW=$(TOP_SLICE_POWER_MW) CORNERS=SS
TOP_PYTHON := $(TOP_OPENROAD) -python

# $(call top_stage,STAGE,PREVIOUS,SCRIPT,EXTRA INPUTS,RUNNER,EXTRA SETTINGS)
define top_stage
$$(eval $$(call stamp,$(TOP_BUILD)/$(1).sum,$(2) $(3) $(TOP_COMMON) $(TOP_SLICE_VIEWS) $(4), \
    $(TOP_UTILIZATION) $(TOP_GROWTH) $(TOP_DENSITY) $(TOP_SETUP_MARGIN) $(TOP_SCAN_CHAIN) $(TOP_SLICE_POWER_MW)$(6)))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sum | $(LIBS_SS)
	$$(call top_run,$(1),env IN=$(2) OUT=$$@.tmp.odb STAGE=$(1) $(TOP_ENV) $(5) $(3))
	@mv $$@.tmp.odb $$@
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,$(TOP_FLOW)/floorplan.py,$(TOP_FLOW)/pins.py,$(TOP_PYTHON)))
$(eval $(call top_stage,scan,$(TOP_BUILD)/floorplan.odb,flow/scan/swap.py,,$(TOP_PYTHON)))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/scan.odb,$(TOP_FLOW)/pdn.tcl,,$(TOP_OPENROAD)))
$(eval $(call top_stage,pins,$(TOP_BUILD)/pdn.odb,$(TOP_FLOW)/pins.py,,$(TOP_PYTHON)))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/pins.odb,$(TOP_FLOW)/global_place.tcl,$(TOP_SDC) $(TOP_FLOW)/setup.tcl,$(TOP_OPENROAD)))
$(eval $(call top_stage,spares,$(TOP_BUILD)/global_place.odb,flow/common/spares.py,,SPARE_REGION=spine \
    SPARE_GRID="$(TOP_SPARE_GRID)" SPARE_NEAR="$(TOP_SPARE_NEAR)" $(TOP_PYTHON), $(TOP_SPARE_GRID) $(TOP_SPARE_NEAR)))
$(eval $(call top_stage,stitch,$(TOP_BUILD)/spares.odb,flow/scan/stitch.py,,$(TOP_PYTHON)))
$(eval $(call top_stage,repair_design,$(TOP_BUILD)/stitch.odb,$(TOP_FLOW)/repair_design.tcl,$(TOP_SDC) $(TOP_FLOW)/setup.tcl,$(TOP_OPENROAD)))
$(eval $(call top_stage,repair_timing,$(TOP_BUILD)/repair_design.odb,$(TOP_FLOW)/repair_timing.tcl,$(TOP_SDC) $(TOP_FLOW)/setup.tcl,$(TOP_OPENROAD)))
$(eval $(call top_stage,placed,$(TOP_BUILD)/repair_timing.odb,$(TOP_FLOW)/detail_place.tcl,$(TOP_SDC) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/report.tcl,$(TOP_OPENROAD)))

# Global-route congestion of the placed database
$(TOP_REPORTS)/place_congestion.txt: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/congestion.tcl | $(LIBS_SS)
	$(call top_run,congestion,env IN=$< $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/congestion.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/congestion.log > $@
	@grep "worst slack" $(TOP_LOGS)/congestion.log >> $@
	@tail -n 1 $@

# Placement picture, drawn offscreen
$(TOP_REPORTS)/placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/image.tcl
	$(call top_run,image,env IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui $(TOP_FLOW)/image.tcl)

# -----------------------------------------------------------------------------
# Clock trees, routing and hand-off views
# -----------------------------------------------------------------------------

# Trees, repair and routing see the slow and the fast corner together, each
# with the slice's timing model of that corner: setup is repaired at SS and
# hold at FF. The hold margin covers the 9 ps that hold lost from global
# route to extraction (top_route_1, +0.9 ps at FF against the slice's model).
# A margin of 25 ps, which also covered the 12 ps by which flat timing read
# the slices' outputs worse than the model, took every top path along and
# stopped the tree stage at the buffer limit (RSZ-0060, 2,416 buffers), so
# that share is taken on the slices' outputs alone (set_repair_margins).
TOP_CORNERS     := SS FF
TOP_HOLD_MARGIN ?= 12

# Slice timing models by corner, each written in a session of its own
TOP_SLICE_LIB_SS := $(TOP_SLICE_LIB)
TOP_SLICE_LIB_TT ?= $(SLICE_BUILD)/flm_slice_typical.lib
TOP_SLICE_LIB_FF ?= $(SLICE_BUILD)/flm_slice_fast.lib
TOP_SLICE_GDS    ?= $(SLICE_BUILD)/final.gds
TOP_SLICE_MODELS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) $(TOP_SLICE_LIB_FF)

# Leaf clusters of about 20 flip-flops within 20 um; the SRAM clock pins
# taken this far ahead of the registers that drive their inputs, and the
# ingress and ring input registers this far ahead of their domain's tree
# (ps, SS)
TOP_CLUSTER_SIZE     ?= 20
TOP_CLUSTER_DIAMETER ?= 20
TOP_SRAM_ADVANCE     ?= 50
TOP_PORT_ADVANCE     ?= 25

# Registers farther than this (um) from their leaf buffer, and any register
# that the tree builder left on a branch net, get a leaf buffer of their own
TOP_LEAF_REACH ?= 40

# Longest wire (um) from the slice trunk's root to a row buffer without a
# repeater
TOP_TRUNK_REACH ?= 1000

# Scan ports whose end registers each get a tap of their own at the mean
TOP_SCAN_TAP_PORTS ?=

# Global route: share of each layer kept for the vias, and the worst setup
# slack (ps) with which detailed routing may start, as in the slice.
TOP_LAYER_ADJUSTMENT  ?= 0.05
TOP_ROUTE_SLACK_LIMIT ?= -30

TOP_LATE_SETTINGS = $(TOP_CORNERS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_CLUSTER_SIZE) \
    $(TOP_CLUSTER_DIAMETER) $(TOP_LEAF_REACH) $(TOP_SRAM_ADVANCE) $(TOP_PORT_ADVANCE) $(TOP_LAYER_ADJUSTMENT) $(TOP_ROUTE_SLACK_LIMIT) \
    $(TOP_TRUNK_REACH)
ifneq ($(TOP_SCAN_TAP_PORTS),)
TOP_LATE_SETTINGS += $(TOP_SCAN_TAP_PORTS)
endif
TOP_LATE_ENV = REPORTS=$(TOP_REPORTS) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
    SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_CLUSTER_SIZE=$(TOP_CLUSTER_SIZE) \
    TOP_CLUSTER_DIAMETER=$(TOP_CLUSTER_DIAMETER) TOP_LEAF_REACH=$(TOP_LEAF_REACH) TOP_SRAM_ADVANCE=$(TOP_SRAM_ADVANCE) \
    TOP_PORT_ADVANCE=$(TOP_PORT_ADVANCE) TOP_TRUNK_REACH=$(TOP_TRUNK_REACH) TOP_SCAN_TAP_PORTS="$(TOP_SCAN_TAP_PORTS)" TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
    TOP_ROUTE_SLACK_LIMIT=$(TOP_ROUTE_SLACK_LIMIT)
TOP_LATE_SCRIPTS := $(TOP_FLOW)/late_setup.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/stage_report.tcl $(TOP_SDC)

# Hand-off views by sign-off's corner names, and the modes
TOP_VIEW_CORNERS := slow typical fast
top_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
TOP_SPEFS := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/final_$(corner).spef)
TOP_MODES := func scan_shift

# $(call top_late_stage,STAGE,PREVIOUS,SCRIPT,EXTRA ENV,EXTRA OUTPUTS): a
# stage after placement, with both corners loaded. Each extra output is
# written as FILE.tmp and moved in place with the database.
define top_late_stage
$$(eval $$(call stamp,$(TOP_BUILD)/$(1).sum,$(2) $(3) $(TOP_COMMON) $(TOP_LATE_SCRIPTS) $(TOP_SLICE_MODELS), \
    $(TOP_LATE_SETTINGS)))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sum | $(LIBS_SS) $(LIBS_FF)
	$$(call top_run,$(1),env IN=$(2) OUT=$$@.tmp.odb CORNERS="$(TOP_CORNERS)" $(TOP_LATE_ENV) $(4) \
	    $(TOP_OPENROAD) $(3))
	@for file in $(5); do mv $$$$file.tmp $$$$file; done
	@mv $$@.tmp.odb $$@
endef

$(eval $(call top_late_stage,cts,$(TOP_BUILD)/placed.odb,$(TOP_FLOW)/cts.tcl))
$(eval $(call top_late_stage,route,$(TOP_BUILD)/cts.odb,$(TOP_FLOW)/route.tcl, \
    GLOBAL_ROUTE_DB=$(TOP_BUILD)/global_route.odb))

# Final database, DEF, netlist and one SPEF for each corner
$(eval $(call top_late_stage,final,$(TOP_BUILD)/route.odb,$(TOP_FLOW)/final.tcl, \
    DEF=$(TOP_BUILD)/final.def.tmp NETLIST=$(TOP_BUILD)/final.v.tmp SPEF_FILES="$(addsuffix .tmp,$(TOP_SPEFS))", \
    $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_SPEFS)))

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_SPEFS): $(TOP_BUILD)/final.odb
	@test -f $@

# GDS, streamed by KLayout from the DEF with the platform's layer setup, the
# cell layouts and the slice's own GDS merged in. The technology file names
# the LEFs relative to the DEF's folder. The fakeregfile has no layout, so
# its cell stays empty.
TOP_LYT       := $(TOP_BUILD)/klayout.lyt
TOP_CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_EMPTY := fake.*

$(eval $(call stamp,$(TOP_BUILD)/lyt.sum,$(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_SLICE_LEF),))

$(TOP_LYT): $(TOP_BUILD)/lyt.sum
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@.tmp --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF) \
	    --reference-dir $(TOP_BUILD)
	sed -i 's|<layer-properties_file>asap7.lyp<|<layer-properties_file>$(PLATFORM_DIR)/KLayout/asap7.lyp<|' $@.tmp
	@mv $@.tmp $@

$(eval $(call stamp,$(TOP_BUILD)/gds.sum,$(TOP_BUILD)/final.def $(TOP_LYT) $(TOP_CELL_GDS) $(TOP_SLICE_GDS),$(TOP_GDS_EMPTY)))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum
	$(call top_run,gds,env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" -rd seal_file= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(TOP_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q "\[ERROR\]" $(TOP_LOGS)/gds.log
	@mv $@.tmp.gds $@

# -----------------------------------------------------------------------------
# Reports of the routed top
# -----------------------------------------------------------------------------

# Slack and clocks for each mode and corner, each in a session of its own
define top_final_report
$$(eval $$(call stamp,$(TOP_BUILD)/report_$(1)_$(2).sum,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_$(2).spef \
    $(TOP_FLOW)/final_report.tcl $(TOP_LATE_SCRIPTS) $(TOP_FLOW)/$(1).sdc $(TOP_COMMON) $(TOP_SLICE_MODELS),))

$(TOP_REPORTS)/final_$(1)_$(2).rpt: $(TOP_BUILD)/report_$(1)_$(2).sum | $(LIBS_$(call top_tag,$(2)))
	$$(call top_run,report_$(1)_$(2),env IN=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final_$(2).spef \
	    CORNERS=$(call top_tag,$(2)) CORNER=$(2) MODE=$(1) $(TOP_LATE_ENV) TOP_SDC=$(TOP_FLOW)/$(1).sdc \
	    REPORT=$$@.tmp $(TOP_OPENROAD) $(TOP_FLOW)/final_report.tcl)
	@mv $$@.tmp $$@
endef

$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS), \
    $(eval $(call top_final_report,$(mode),$(corner)))))

TOP_FINAL_REPORTS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS), \
    $(TOP_REPORTS)/final_$(mode)_$(corner).rpt))

# Summary: layout figures, timing and clocks by mode and corner, routing
$(TOP_REPORTS)/final.rpt: $(TOP_FINAL_REPORTS) $(TOP_BUILD)/final.odb
	@{ cat $(TOP_REPORTS)/routed.rpt; echo; \
	   echo "Timing and clocks (extracted, one session per mode and corner)"; \
	   grep -h "setup WNS" $(TOP_FINAL_REPORTS); echo; \
	   for file in $(TOP_FINAL_REPORTS); do grep -v "setup WNS" $$file; echo; done; \
	   echo "Clock taps and balance (SS, placement parasitics)"; \
	   grep -hE "^(Balance|Tap|Clock slew repairs)" $(TOP_LOGS)/cts.log; echo; \
	   echo "Global route"; sed -n '/GRT-0096/,/^Total/p' $(TOP_LOGS)/route.log | head -n 12; echo; \
	   echo "Detailed route"; grep -E "Number of violations|DRT-0198" $(TOP_LOGS)/route.log | tail -n 2; echo; \
	   echo "Hold repair"; grep -hE "RSZ-00(32|46)" $(TOP_LOGS)/cts.log $(TOP_LOGS)/route.log; } > $@.tmp
	@mv $@.tmp $@
	@cat $@

# Layout picture of the routed top
$(TOP_REPORTS)/route.png: $(TOP_BUILD)/final.odb flow/common/picture.tcl
	$(call top_run,route_picture,env QT_QPA_PLATFORM=offscreen IN=$< PICTURE=$@ \
	    openroad -no_init -no_splash -gui flow/common/picture.tcl)

# -----------------------------------------------------------------------------
# Hand-off views of the top
# -----------------------------------------------------------------------------

# Abstract, with the top's supply pins
$(eval $(call stamp,$(TOP_BUILD)/lef.sum,$(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_COMMON),))

$(TOP_BUILD)/$(TOP).lef: $(TOP_BUILD)/lef.sum
	$(call top_run,lef,env IN=$(TOP_BUILD)/final.odb LEF=$@.tmp $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $@.tmp $@

# Timing models, each in a session with its corner alone
define top_view
$$(eval $$(call stamp,$(TOP_BUILD)/view_$(1).sum,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_$(1).spef \
    $(TOP_FLOW)/views.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_SLICE_LIB_$(call top_tag,$(1))),))

$(TOP_BUILD)/$(TOP)_$(1).lib: $(TOP_BUILD)/view_$(1).sum | $(LIBS_$(call top_tag,$(1)))
	$$(call top_run,view_$(1),env IN=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final_$(1).spef \
	    CORNERS=$(call top_tag,$(1)) SLICE_LIB=$(TOP_SLICE_LIB_$(call top_tag,$(1))) TOP_SDC=$(TOP_SDC) \
	    VIEW_SDC=$(TOP_BUILD)/view_$(1).sdc LIBRARY=$(TOP)_$(1) LIB=$$@.tmp $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $$@.tmp $$@
endef

$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view,$(corner))))

TOP_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/$(TOP)_$(corner).lib)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: top-views top-synth top-floorplan top-pdn top-global-place top-place top-cts top-route top-final top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pins.odb
top-global-place: $(TOP_BUILD)/stitch.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_REPORTS)/placed.png $(TOP_REPORTS)/place_congestion.txt
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_REPORTS)/final.rpt $(TOP_REPORTS)/route.png
top-views: top-final $(TOP_BUILD)/$(TOP).lef $(TOP_LIBS)
top-clean:
	rm -rf $(TOP_BUILD)

TOP_SYNTH := top-synth
TOP_PLACE := top-place
TOP_CI    := top-synth
