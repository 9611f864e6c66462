# -----------------------------------------------------------------------------
# platform.mk
# ASAP7 files, corners, Vt flavours and content stamps
# -----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LIB_BUILD    := $(BUILD)/lib

# Vt flavours by file tag and cell suffix
VT_TAGS      := LVT RVT SLVT
SYNTH_VTS    := LVT RVT

# Technology and cell views
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Liberty by corner, unpacked under build/lib
corner_libs = $(foreach vt,$(2), \
    $(LIB_BUILD)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_BUILD)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
    $(LIB_BUILD)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_BUILD)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS      := $(call corner_libs,SS,$(VT_TAGS))
LIBS_TT      := $(call corner_libs,TT,$(VT_TAGS))
LIBS_FF      := $(call corner_libs,FF,$(VT_TAGS))
SYNTH_LIBS   := $(call corner_libs,SS,$(SYNTH_VTS))
DFF_LIB      := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(LIB_BUILD)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# kit's own list bars the fractional drives, scan flops and clock gates.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Tie, buffer and tap cells of the primary flavour
TIE_HI       := TIEHIx1_ASAP7_75t_L H
TIE_LO       := TIELOx1_ASAP7_75t_L L
PORT_BUFFER  := BUFx2_ASAP7_75t_L A Y
TAP_CELL     := TAPCELL_ASAP7_75t_L

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_TT LIBS_FF
export SYNTH_LIBS DFF_LIB DONT_USE TIE_HI TIE_LO PORT_BUFFER TAP_CELL

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,SETTINGS) lists the checksums of INPUTS and the
# SETTINGS text in FILE, whose date moves only when that list changes, so a
# stage reruns on a change of content and never on a date alone. The list is
# written under a name of its own shell's process, since both sizes' makes
# judge the shared stamps at once, and the rename is atomic.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:
