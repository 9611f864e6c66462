# -----------------------------------------------------------------------------
# flm_slice.mk
# Stages of the slice, from RTL to a placed database
# -----------------------------------------------------------------------------

SLICE         := flm_slice
SLICE_BUILD   := $(BUILD)/$(SLICE_CONFIG)
SLICE_FLOW    := flow/$(SLICE)
SLICE_LOGS    := $(SLICE_BUILD)/logs
SLICE_REPORTS := $(SLICE_BUILD)/reports

SLICE_RTL ?= $(wildcard rtl/flm_pkg.sv) \
             $(addprefix rtl/,flm_sync.sv flm_clock_gate.sv flm_sram_128x64.sv \
               flm_chip_buffer.sv flm_phase_gen.sv flm_window.sv flm_farrow.sv \
               flm_gain.sv flm_slice.sv)

# Synthesis target, about 8% inside the 868 ps core period. The kit flow's
# area script maps with ABC's delay-oriented mapper, which met the multiplier
# stages where the speed script left them 220 ps short at zero wire load.
SLICE_ABC_PERIOD ?= 800
SLICE_ABC_SCRIPT ?= abc_area.script

# Outline: 56% routed utilization, with the growth from the scan netlist to
# routing (tree, repair and routing buffers). At two users per slice the
# routed cells came to 1.05 times the scan netlist, and growth 1.02 routed the
# slice at 57.1% (slice_route_4).
SLICE_UTILIZATION ?= 0.56
SLICE_GROWTH      ?= 1.05

# Placement density and repair margin
SLICE_DENSITY      ?= 0.62
SLICE_SETUP_MARGIN ?= 0

# Spare clusters as columns and bands of a grid, about 1% of the cell area at
# global placement (42 clusters of 1.05 um2 against 4,372 um2)
SLICE_SPARE_GRID ?= 6 7

# Scan chains as serpentines from north to south, or, with a value, down the
# west half and back up the east half to end beside the scan pins
SLICE_SCAN_RETURN ?=

SLICE_SDC := $(SLICE_FLOW)/func.sdc
COMMON    := flow/common/platform.tcl flow/common/platform.mk

export SLICE_SDC SLICE_UTILIZATION SLICE_GROWTH SLICE_DENSITY SLICE_SETUP_MARGIN

# $(call slice_run,STAGE,COMMAND): one logged and timed tool run
define slice_run
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	@echo "[$(SLICE)] $(1)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(SLICE_LOGS)/$(1).time $(2) > $(SLICE_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(SLICE_LOGS)/$(1).log; exit 1; }
	@cat $(SLICE_LOGS)/$(1).time
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(eval $(call stamp,$(SLICE_BUILD)/synth.sum,flow/synth.tcl flow/common/platform.mk $(SLICE_RTL), \
    $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE) $(SLICE_ABC_PERIOD) $(SLICE_ABC_SCRIPT) $(RTL_DEFINES)))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.sum | $(SYNTH_LIBS)
	$(call slice_run,synth,env TOP=$(SLICE) RTL_FILES="$(SLICE_RTL)" NETLIST=$@.tmp \
	    REPORTS=$(SLICE_REPORTS) ABC_PERIOD=$(SLICE_ABC_PERIOD) ABC_SCRIPT=$(SLICE_ABC_SCRIPT) yosys -c flow/synth.tcl)
	@mv $@.tmp $@
	@grep -E "Number of cells|Chip area" $(SLICE_REPORTS)/synth_stat.txt | tail -n 2

# -----------------------------------------------------------------------------
# Placement stages: each reads the previous database and writes its own
# -----------------------------------------------------------------------------

# $(call slice_stage,STAGE,PREVIOUS,SCRIPT,EXTRA INPUTS,RUNNER,SETTINGS)
define slice_stage
$$(eval $$(call stamp,$(SLICE_BUILD)/$(1).sum,$(2) $(3) $(COMMON) $(4),$(6)))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sum | $(LIBS_SS)
	$$(call slice_run,$(1),env IN=$(2) OUT=$$@.tmp.odb REPORTS=$(SLICE_REPORTS) CORNERS=SS $(5) $(3))
	@mv $$@.tmp.odb $$@
endef

PYTHON_RUN := $(OPENROAD) -python
TCL_RUN    := $(OPENROAD)

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,$(SLICE_FLOW)/floorplan.py,,$(PYTHON_RUN),$(SLICE_UTILIZATION) $(SLICE_GROWTH)))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/floorplan.odb,flow/scan/swap.py,,$(PYTHON_RUN)))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/scan.odb,$(SLICE_FLOW)/pdn.tcl,,$(TCL_RUN)))
$(eval $(call slice_stage,global_place,$(SLICE_BUILD)/pdn.odb,$(SLICE_FLOW)/global_place.tcl,$(SLICE_SDC),$(TCL_RUN),$(SLICE_DENSITY)))
$(eval $(call slice_stage,spares,$(SLICE_BUILD)/global_place.odb,flow/common/spares.py,,SPARE_GRID="$(SLICE_SPARE_GRID)" $(PYTHON_RUN),$(SLICE_SPARE_GRID)))
$(eval $(call slice_stage,stitch,$(SLICE_BUILD)/spares.odb,flow/scan/stitch.py,,SCAN_RETURN=$(SLICE_SCAN_RETURN) $(PYTHON_RUN),$(SLICE_SCAN_RETURN)))
$(eval $(call slice_stage,repair_design,$(SLICE_BUILD)/stitch.odb,$(SLICE_FLOW)/repair_design.tcl,$(SLICE_SDC),$(TCL_RUN)))
$(eval $(call slice_stage,repair_timing,$(SLICE_BUILD)/repair_design.odb,$(SLICE_FLOW)/repair_timing.tcl,$(SLICE_SDC),$(TCL_RUN),$(SLICE_SETUP_MARGIN)))
$(eval $(call slice_stage,placed,$(SLICE_BUILD)/repair_timing.odb,$(SLICE_FLOW)/detail_place.tcl,$(SLICE_SDC) $(SLICE_FLOW)/report.tcl,$(TCL_RUN)))

# Placement picture, drawn by the GUI without a display
$(SLICE_REPORTS)/placed.png: $(SLICE_BUILD)/placed.odb flow/common/picture.tcl
	$(call slice_run,picture,env QT_QPA_PLATFORM=offscreen IN=$< PICTURE=$@ \
	    openroad -no_init -no_splash -gui flow/common/picture.tcl)

# -----------------------------------------------------------------------------
# Checks on the globally placed slice, for CI
# -----------------------------------------------------------------------------

$(eval $(call stamp,$(SLICE_BUILD)/check.sum,$(SLICE_BUILD)/stitch.odb $(SLICE_FLOW)/check.tcl $(SLICE_SDC) $(COMMON),))

$(SLICE_REPORTS)/check.txt: $(SLICE_BUILD)/check.sum | $(LIBS_SS)
	$(call slice_run,check,env IN=$(SLICE_BUILD)/stitch.odb REPORT=$@.tmp CORNERS=SS $(TCL_RUN) $(SLICE_FLOW)/check.tcl)
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(SLICE_LOGS)/check.log; then \
	    echo "FAIL every constraint matches" >> $@.tmp; else echo "PASS every constraint matches" >> $@.tmp; fi
	@grep -E "^(PASS|FAIL)" $@.tmp
	@! grep -q "^FAIL" $@.tmp
	@mv $@.tmp $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-ci slice-clean

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/pdn.odb
slice-global-place: $(SLICE_BUILD)/stitch.odb
slice-place: $(SLICE_BUILD)/placed.odb $(SLICE_REPORTS)/placed.png
slice-ci: $(SLICE_REPORTS)/check.txt
slice-clean:
	rm -rf $(SLICE_BUILD)

# -----------------------------------------------------------------------------
# Clock trees, routing and hand-off views
# -----------------------------------------------------------------------------

# Trees, repair and routing see the slow and the fast corner together: setup
# is repaired at SS and hold at FF. The hold margin covers the 6.5 ps that
# hold lost from global route to extraction (slice_signoff_1, +3.5 ps at a
# scan input) and the few ps by which flat timing at the top reads hold
# inside a block worse than alone.
SLICE_CORNERS      := SS FF
SLICE_HOLD_MARGIN  ?= 16

# Leaf clusters of about 20 flip-flops within 20 um, input port registers
# within 20 um of their pins, and the SRAM clock pins
# taken this far ahead of the registers that drive their inputs (ps, SS)
SLICE_CLUSTER_SIZE     ?= 20
SLICE_CLUSTER_DIAMETER ?= 20
SLICE_PORT_REACH       ?= 20
SLICE_SRAM_ADVANCE     ?= 50

# Global route: share of each layer kept for the grid and the vias, and the
# worst setup slack (ps) with which detailed routing may start
SLICE_LAYER_ADJUSTMENT  ?= 0.25
SLICE_ROUTE_SLACK_LIMIT ?= -20

# Slew margin (%) of the repair after global routing
SLICE_SLEW_MARGIN ?= 0

export SLICE_HOLD_MARGIN SLICE_CLUSTER_SIZE SLICE_CLUSTER_DIAMETER SLICE_PORT_REACH SLICE_SRAM_ADVANCE
export SLICE_LAYER_ADJUSTMENT SLICE_ROUTE_SLACK_LIMIT SLICE_SLEW_MARGIN

# Hand-off views by sign-off's corner names, each from its own Liberty tag
SLICE_VIEW_CORNERS := slow typical fast
view_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
SLICE_SPEFS := $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/final_$(corner).spef)
SLICE_LIBS  := $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/$(SLICE)_$(corner).lib)
SLICE_MODES := func scan_shift

# Stream-out: the platform's technology file with this build's LEFs, and the
# cell layouts. The fakeregfile has no layout, so its cell stays empty.
SLICE_LYT       := $(SLICE_BUILD)/klayout.lyt
SLICE_CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS_EMPTY := fake.*

# $(call slice_late_stage,STAGE,PREVIOUS,SCRIPT,EXTRA INPUTS,SETTINGS,EXTRA ENV,
# EXTRA OUTPUTS): a stage after placement, with both corners loaded. Each
# extra output is written as FILE.tmp and moved in place with the database.
define slice_late_stage
$$(eval $$(call stamp,$(SLICE_BUILD)/$(1).sum,$(2) $(3) $(COMMON) $(4),$(SLICE_CORNERS) $(5)))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sum | $(LIBS_SS) $(LIBS_FF)
	$$(call slice_run,$(1),env IN=$(2) OUT=$$@.tmp.odb REPORTS=$(SLICE_REPORTS) CORNERS="$(SLICE_CORNERS)" $(6) $(TCL_RUN) $(3))
	@for file in $(7); do mv $$$$file.tmp $$$$file; done
	@mv $$@.tmp.odb $$@
endef

$(eval $(call slice_late_stage,cts,$(SLICE_BUILD)/placed.odb,$(SLICE_FLOW)/cts.tcl, \
    $(SLICE_SDC) $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/clock.tcl, \
    $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_CLUSTER_SIZE) $(SLICE_CLUSTER_DIAMETER) $(SLICE_PORT_REACH) \
    $(SLICE_SRAM_ADVANCE)))
$(eval $(call slice_late_stage,route,$(SLICE_BUILD)/cts.odb,$(SLICE_FLOW)/route.tcl, \
    $(SLICE_SDC) $(SLICE_FLOW)/report.tcl, \
    $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_LAYER_ADJUSTMENT) $(SLICE_ROUTE_SLACK_LIMIT) \
    $(SLICE_SLEW_MARGIN), GLOBAL_ROUTE_DB=$(SLICE_BUILD)/global_route.odb))

# Final database, DEF, netlist and one SPEF for each corner
$(eval $(call slice_late_stage,final,$(SLICE_BUILD)/route.odb,$(SLICE_FLOW)/final.tcl,$(SLICE_SDC) $(SLICE_FLOW)/report.tcl,, \
    DEF=$(SLICE_BUILD)/final.def.tmp NETLIST=$(SLICE_BUILD)/final.v.tmp SPEF_FILES="$(addsuffix .tmp,$(SLICE_SPEFS))", \
    $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_SPEFS)))

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_SPEFS): $(SLICE_BUILD)/final.odb
	@test -f $@

# GDS, streamed by KLayout from the DEF with the platform's layer setup. The
# technology file names the LEFs relative to the DEF's folder.
$(SLICE_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(SLICE_BUILD)
	sed -i 's|<layer-properties_file>asap7.lyp<|<layer-properties_file>$(PLATFORM_DIR)/KLayout/asap7.lyp<|' $@.tmp
	@mv $@.tmp $@

$(eval $(call stamp,$(SLICE_BUILD)/gds.sum,$(SLICE_BUILD)/final.def $(SLICE_LYT) $(SLICE_CELL_GDS),$(SLICE_GDS_EMPTY)))

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.sum
	$(call slice_run,gds,env GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' klayout -zz -rd design_name=$(SLICE) \
	    -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(SLICE_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q "\[ERROR\]" $(SLICE_LOGS)/gds.log
	@mv $@.tmp.gds $@

# Abstract, with the M6 supply pins
$(eval $(call stamp,$(SLICE_BUILD)/lef.sum,$(SLICE_BUILD)/final.odb $(SLICE_FLOW)/views.tcl $(COMMON),))

$(SLICE_BUILD)/$(SLICE).lef: $(SLICE_BUILD)/lef.sum
	$(call slice_run,lef,env IN=$(SLICE_BUILD)/final.odb LEF=$@.tmp $(TCL_RUN) $(SLICE_FLOW)/views.tcl)
	@mv $@.tmp $@

# Timing models, each in a session with its corner alone
define slice_view
$$(eval $$(call stamp,$(SLICE_BUILD)/view_$(1).sum,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_$(1).spef \
    $(SLICE_FLOW)/views.tcl $(SLICE_SDC) $(COMMON),))

$(SLICE_BUILD)/$(SLICE)_$(1).lib: $(SLICE_BUILD)/view_$(1).sum | $(LIBS_$(call view_tag,$(1)))
	$$(call slice_run,view_$(1),env IN=$(SLICE_BUILD)/final.odb SPEF=$(SLICE_BUILD)/final_$(1).spef \
	    CORNERS=$(call view_tag,$(1)) VIEW_SDC=$(SLICE_BUILD)/view_$(1).sdc LIBRARY=$(SLICE)_$(1) \
	    LIB=$$@.tmp $(TCL_RUN) $(SLICE_FLOW)/views.tcl)
	@mv $$@.tmp $$@
endef

$(foreach corner,$(SLICE_VIEW_CORNERS),$(eval $(call slice_view,$(corner))))

# -----------------------------------------------------------------------------
# Reports of the routed slice
# -----------------------------------------------------------------------------

# Slack and clocks for each mode and corner, each in a session of its own
define slice_final_report
$$(eval $$(call stamp,$(SLICE_BUILD)/report_$(1)_$(2).sum,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_$(2).spef \
    $(SLICE_FLOW)/final_report.tcl $(SLICE_FLOW)/clock.tcl $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/$(1).sdc $(COMMON),))

$(SLICE_REPORTS)/final_$(1)_$(2).rpt: $(SLICE_BUILD)/report_$(1)_$(2).sum | $(LIBS_$(call view_tag,$(2)))
	$$(call slice_run,report_$(1)_$(2),env IN=$(SLICE_BUILD)/final.odb SPEF=$(SLICE_BUILD)/final_$(2).spef \
	    CORNERS=$(call view_tag,$(2)) CORNER=$(2) MODE=$(1) MODE_SDC=$(SLICE_FLOW)/$(1).sdc \
	    REPORT=$$@.tmp $(TCL_RUN) $(SLICE_FLOW)/final_report.tcl)
	@mv $$@.tmp $$@
endef

$(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_VIEW_CORNERS), \
    $(eval $(call slice_final_report,$(mode),$(corner)))))

SLICE_FINAL_REPORTS := $(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_VIEW_CORNERS), \
    $(SLICE_REPORTS)/final_$(mode)_$(corner).rpt))

# Summary: timing and clocks by mode and corner, routing and the layout
$(SLICE_REPORTS)/final.rpt: $(SLICE_FINAL_REPORTS) $(SLICE_BUILD)/final.odb
	@{ cat $(SLICE_REPORTS)/routed.rpt; echo; \
	   echo "Timing and clocks (extracted, one session per mode and corner)"; cat $(SLICE_FINAL_REPORTS); echo; \
	   echo "Global route"; grep -A 10 "GRT-0096" $(SLICE_LOGS)/route.log | head -n 11; echo; \
	   echo "Detailed route"; grep -E "Number of violations|DRT-0198" $(SLICE_LOGS)/route.log | tail -n 2; \
	   echo; echo "Hold repair"; grep -hE "RSZ-00(32|46)" $(SLICE_LOGS)/cts.log $(SLICE_LOGS)/route.log; \
	   echo; echo "SRAM clock taps (late arrival at SS)"; grep -h "SRAM clock" $(SLICE_LOGS)/cts.log; } > $@.tmp
	@mv $@.tmp $@
	@cat $@

# Layout picture of the routed slice
$(SLICE_REPORTS)/route.png: $(SLICE_BUILD)/final.odb flow/common/picture.tcl
	$(call slice_run,route_picture,env QT_QPA_PLATFORM=offscreen IN=$< PICTURE=$@ \
	    openroad -no_init -no_splash -gui flow/common/picture.tcl)

.PHONY: slice-cts slice-route slice-final slice-views

slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds
slice-views: slice-final $(SLICE_BUILD)/$(SLICE).lef $(SLICE_LIBS) $(SLICE_REPORTS)/final.rpt $(SLICE_REPORTS)/route.png
