# -----------------------------------------------------------------------------
# meco.mk
# Metal-only ECO 1 on the routed tops of both revisions
# -----------------------------------------------------------------------------

# The functional change is a set of patches to a copy of the sources. The
# routed top of each revision is changed in spare gates and metal only, and
# gets the base's final stage, views and reports. The slices keep the
# base's databases and views.

MECO_SOURCE  := $(BUILD)/meco1/src
MECO_PATCHES := eco/meco1/rtl.patch eco/meco1/bench.patch
MECO_COPIED  := $(wildcard rtl/*.sv tb/*.sv model/*.py) design.json macros/fakeregfile_128x64.v \
                $(addprefix tests/,four_state.py four_state_tb.v cell_models.py icg_model.v netlist.py write_netlist.py)

# -----------------------------------------------------------------------------
# Patched sources and design files
# -----------------------------------------------------------------------------

# Both sizes read one copy, which make signoff builds before the sizes fork
$(eval $(call stamp,$(BUILD)/meco1/source.sum,$(MECO_COPIED) $(MECO_PATCHES),))

$(MECO_SOURCE)/.patched: $(BUILD)/meco1/source.sum
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	cp --parents $(MECO_COPIED) $(MECO_SOURCE)/
	for patch in $(MECO_PATCHES); do patch -p1 -s -d $(MECO_SOURCE) < $$patch; done
	@touch $@

# Design files of the metal revision: those of each base configuration, with
# the RTL and the bench taken from the patched copy
MECO_DESIGNS := $(addprefix $(BUILD)/meco1/,jishui_flm.json jishui_flm12.json jishui_flm_1200.json jishui_flm12_1200.json)
meco_design_source = $(word $(1),design.json designs/jishui_flm12.json eco/jishui_flm/design.json \
                     eco/jishui_flm12/design.json)

define meco_design
$(word $(1),$(MECO_DESIGNS)): $(call meco_design_source,$(1)) $(MECO_SOURCE)/.patched
	sed -e 's|"rtl/|"$(MECO_SOURCE)/rtl/|' -e 's|"tb/|"$(MECO_SOURCE)/tb/|' $$< > $$@.tmp
	@mv $$@.tmp $$@
endef

$(foreach index,1 2 3 4,$(eval $(call meco_design,$(index))))

.PHONY: meco-sources
meco-sources: $(MECO_SOURCE)/.patched $(MECO_DESIGNS)

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------

MECO_TOP     := $(BUILD)/$(TOP_CONFIG)_meco1
MECO_TOP_RTL := $(addprefix $(MECO_SOURCE)/,$(TOP_RTL))

# Reference of the equivalence check, from the same script and settings as
# the base's synthesis
$(eval $(call stamp,$(MECO_TOP)/synth.sum,flow/synth.tcl flow/common/platform.mk $(MECO_SOURCE)/.patched, \
    $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE) $(TOP_ABC_PERIOD) $(TOP_ABC_SCRIPT) $(RTL_DEFINES)))

$(MECO_TOP)/synth.v: $(MECO_TOP)/synth.sum | $(SYNTH_LIBS)
	$(call eco_run,$(MECO_TOP),synth,env TOP=$(TOP) RTL_FILES="$(MECO_TOP_RTL)" BLACKBOXES=$(SLICE) \
	    NETLIST=$@.tmp REPORTS=$(MECO_TOP)/reports ABC_PERIOD=$(TOP_ABC_PERIOD) ABC_SCRIPT=$(TOP_ABC_SCRIPT) \
	    yosys -c flow/synth.tcl)
	@mv $@.tmp $@

# -----------------------------------------------------------------------------
# Metal ECO, final stage, GDS, views and reports of one revision
# -----------------------------------------------------------------------------

# $(call meco_revision,FOLDER,ROUTED TOP,SLICE FOLDER,FUNC SDC)
define meco_revision
$(1)_SPEFS := $(foreach corner,$(TOP_VIEW_CORNERS),$(1)/final_$(corner).spef)
$(1)_ENV    = REPORTS=$(1)/reports SLICE_LIB_SS=$(3)/$(SLICE)_slow.lib SLICE_LIB_TT=$(3)/$(SLICE)_typical.lib \
    SLICE_LIB_FF=$(3)/$(SLICE)_fast.lib TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)
$(1)_MODELS := $(3)/$(SLICE).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(3)/$(SLICE)_$(corner).lib)

$$(eval $$(call stamp,$(1)/meco.sum,$(2) eco/meco1/meco.py eco/round.tcl $(TOP_COMMON), \
    $(USERS_PER_SLICE) $(TOP_LAYER_ADJUSTMENT)))

$(1)/meco.odb: $(1)/meco.sum | $(LIBS_SS)
	$$(call eco_run,$(1),meco,env IN=$(2) OUT=$$@.tmp.odb REPORTS=$(1)/reports USERS_PER_SLICE=$(USERS_PER_SLICE) \
	    TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) $(ECO_OPENROAD) -python eco/meco1/meco.py)
	@mv $$@.tmp.odb $$@

$$(eval $$(call stamp,$(1)/final.sum,$(1)/meco.odb $(TOP_FLOW)/final.tcl $(TOP_LATE_SCRIPTS) $(4) \
    $(TOP_COMMON) $$($(1)_MODELS),$(TOP_CORNERS)))

$(1)/final.odb: $(1)/final.sum | $(LIBS_SS) $(LIBS_FF)
	$$(call eco_run,$(1),final,env IN=$(1)/meco.odb OUT=$$@.tmp.odb CORNERS="$(TOP_CORNERS)" $$($(1)_ENV) \
	    TOP_SDC=$(4) DEF=$(1)/final.def.tmp NETLIST=$(1)/final.v.tmp \
	    SPEF_FILES="$$(addsuffix .tmp,$$($(1)_SPEFS))" $(ECO_OPENROAD) $(TOP_FLOW)/final.tcl)
	@for file in $(1)/final.def $(1)/final.v $$($(1)_SPEFS); do mv $$$$file.tmp $$$$file; done
	@mv $$@.tmp.odb $$@

$(1)/final.def $(1)/final.v $$($(1)_SPEFS): $(1)/final.odb
	@test -f $$@

# Wires that changed, by net and layer, against the routed top
$(1)/reports/meco1_wires.rpt: $(1)/final.def $(dir $(2))final.def eco/meco1/compare_wires.py
	python3 eco/meco1/compare_wires.py --before $(dir $(2))final.def --after $(1)/final.def > $$@.tmp
	@mv $$@.tmp $$@

$$(eval $$(call stamp,$(1)/lyt.sum,$(PLATFORM_DIR)/KLayout/asap7.lyt $(3)/$(SLICE).lef,))

$(1)/klayout.lyt: $(1)/lyt.sum
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $$@.tmp --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3)/$(SLICE).lef \
	    --reference-dir $(1)
	sed -i 's|<layer-properties_file>asap7.lyp<|<layer-properties_file>$(PLATFORM_DIR)/KLayout/asap7.lyp<|' $$@.tmp
	@mv $$@.tmp $$@

$$(eval $$(call stamp,$(1)/gds.sum,$(1)/final.def $(1)/klayout.lyt $(TOP_CELL_GDS) $(3)/final.gds,$(TOP_GDS_EMPTY)))

$(1)/final.gds: $(1)/gds.sum
	$$(call eco_run,$(1),gds,env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(1)/final.def -rd in_files="$(TOP_CELL_GDS) $(3)/final.gds" -rd seal_file= \
	    -rd out_file=$$@.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q "\[ERROR\]" $(1)/logs/gds.log
	@mv $$@.tmp.gds $$@

$$(eval $$(call stamp,$(1)/lef.sum,$(1)/final.odb $(TOP_FLOW)/views.tcl $(TOP_COMMON),))

$(1)/$(TOP).lef: $(1)/lef.sum
	$$(call eco_run,$(1),lef,env IN=$(1)/final.odb LEF=$$@.tmp $(ECO_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $$@.tmp $$@

$(foreach corner,$(TOP_VIEW_CORNERS),$(call meco_view,$(1),$(3),$(4),$(corner)))
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(call meco_report,$(1),$(4),$(mode),$(corner))))

$(1)_OUTPUTS := $(1)/final.odb $(1)/final.gds $(1)/$(TOP).lef $(1)/reports/meco1_wires.rpt \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(1)/reports/final_$(mode)_$(corner).rpt))
endef

# $(call meco_view,FOLDER,SLICE FOLDER,FUNC SDC,CORNER): timing model in a
# session with its corner alone
define meco_view
$$(eval $$(call stamp,$(1)/view_$(4).sum,$(1)/final.odb $(1)/final_$(4).spef $(TOP_FLOW)/views.tcl $(3) \
    $(TOP_COMMON) $(2)/$(SLICE)_$(4).lib,))

$(1)/$(TOP)_$(4).lib: $(1)/view_$(4).sum | $(LIBS_$(call top_tag,$(4)))
	$$(call eco_run,$(1),view_$(4),env IN=$(1)/final.odb SPEF=$(1)/final_$(4).spef CORNERS=$(call top_tag,$(4)) \
	    SLICE_LIB=$(2)/$(SLICE)_$(4).lib TOP_SDC=$(3) VIEW_SDC=$(1)/view_$(4).sdc LIBRARY=$(TOP)_$(4) \
	    LIB=$$@.tmp $(ECO_OPENROAD) $(TOP_FLOW)/views.tcl)
	@mv $$@.tmp $$@

endef

# $(call meco_report,FOLDER,FUNC SDC,MODE,CORNER): slack and clocks in a
# session of its own
define meco_report
$$(eval $$(call stamp,$(1)/report_$(3)_$(4).sum,$(1)/final.odb $(1)/final_$(4).spef $(TOP_FLOW)/final_report.tcl \
    $(TOP_LATE_SCRIPTS) $(if $(filter func,$(3)),$(2),$(TOP_FLOW)/$(3).sdc) $(TOP_COMMON) $$($(1)_MODELS),))

$(1)/reports/final_$(3)_$(4).rpt: $(1)/report_$(3)_$(4).sum | $(LIBS_$(call top_tag,$(4)))
	$$(call eco_run,$(1),report_$(3)_$(4),env IN=$(1)/final.odb SPEF=$(1)/final_$(4).spef \
	    CORNERS=$(call top_tag,$(4)) CORNER=$(4) MODE=$(3) $$($(1)_ENV) \
	    TOP_SDC=$(if $(filter func,$(3)),$(2),$(TOP_FLOW)/$(3).sdc) REPORT=$$@.tmp $(ECO_OPENROAD) \
	    $(TOP_FLOW)/final_report.tcl)
	@mv $$@.tmp $$@

endef

MECO_TOP_1200 := $(BUILD)/$(TOP_CONFIG)_1200_meco1

$(eval $(call meco_revision,$(MECO_TOP),$(TOP_BUILD)/final.odb,$(SLICE_BUILD),$(TOP_SDC)))
$(eval $(call meco_revision,$(MECO_TOP_1200),$(ECO_TOP)/final.odb,$(ECO_SLICE),$(ECO_TOP_SDC)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: meco meco-1200

meco: meco-sources $(MECO_TOP)/synth.v $($(MECO_TOP)_OUTPUTS)
meco-1200: meco-sources $(MECO_TOP)/synth.v $($(MECO_TOP_1200)_OUTPUTS)

# -----------------------------------------------------------------------------
# Own checks of the metal revision
# -----------------------------------------------------------------------------

# As on the base: the slices are the base's at each revision, the top is the
# metal revision's. The four-state simulation runs the patched testbench on
# the patched synthesis, which sign-off proves equal to the changed layout.
.PHONY: measure-meco scan-sim-meco four-state-meco flat-timing-meco

measure-meco:
	@status=0; \
	$(call measure_levels,$(SLICE_BUILD)/final.odb,$(MECO_TOP)/final.odb,$(SLVT_LIMIT)); \
	$(call measure_levels,$(ECO_SLICE)/final.odb,$(MECO_TOP_1200)/final.odb,$(ECO_SLVT_SHARE)); \
	exit $$status

scan-sim-meco:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_SLICE_ODB=$(SLICE_BUILD)/final.odb \
	    SCAN_TOP_ODB=$(MECO_TOP)/final.odb CHECKS_BUILD=$(CHECKS_BUILD)_meco1 || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SLICE_ODB=$(ECO_SLICE)/final.odb \
	    SCAN_TOP_ODB=$(MECO_TOP_1200)/final.odb CHECKS_BUILD=$(CHECKS_BUILD)_1200_meco1 || status=1; \
	exit $$status

four-state-meco: $(MECO_SOURCE)/.patched $(MECO_TOP)/synth.v
	python3 $(MECO_SOURCE)/tests/four_state.py --out $(CHECKS_BUILD)_meco1/four_state \
	    --users-per-slice $(USERS_PER_SLICE) --slice-netlist $(SLICE_BUILD)/synth.v \
	    --top-netlist $(MECO_TOP)/synth.v $(if $(FOUR_STATE_FAULT),--fault '$(FOUR_STATE_FAULT)')

flat-timing-meco: $(LIBS_SS) $(LIBS_FF)
	@status=0; \
	python3 tests/flat_timing.py --out $(CHECKS_BUILD)_meco1/flat_timing \
	    --top-netlist $(MECO_TOP)/final.v --slice-netlist $(SLICE_BUILD)/final.v \
	    --top-spef-dir $(MECO_TOP) --slice-spef-dir $(SLICE_BUILD) \
	    --modes $(FLAT_TIMING_MODES) --corners $(FLAT_TIMING_CORNERS) --gate-test-pin scan_shift=ICG*:SE || status=1; \
	python3 tests/flat_timing.py --out $(CHECKS_BUILD)_1200_meco1/flat_timing \
	    --top-netlist $(MECO_TOP_1200)/final.v --slice-netlist $(ECO_SLICE)/final.v \
	    --top-spef-dir $(MECO_TOP_1200) --slice-spef-dir $(ECO_SLICE) --sdc func=$(ECO_TOP_SDC) \
	    --modes $(FLAT_TIMING_MODES) --corners $(FLAT_TIMING_CORNERS) --gate-test-pin scan_shift=ICG*:SE || status=1; \
	exit $$status
