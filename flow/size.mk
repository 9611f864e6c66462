# -----------------------------------------------------------------------------
# size.mk
# Users per slice, build folders and size settings
# -----------------------------------------------------------------------------

# The size is chosen when make starts: USERS_PER_SLICE=2 is the released
# eight-user design, USERS_PER_SLICE=3 the twelve-user derivative. Both come
# from the same RTL and scripts, each into folders and configurations of its
# own, so that the two sizes can be built side by side.
USERS_PER_SLICE ?= 2

ifeq ($(USERS_PER_SLICE),2)

SLICE_CONFIG := flm_slice
TOP_CONFIG   := jishui_flm
CHECKS_NAME  := checks
RTL_DEFINES  :=

else ifeq ($(USERS_PER_SLICE),3)

SLICE_CONFIG := flm12_slice
TOP_CONFIG   := jishui_flm12
CHECKS_NAME  := checks12
RTL_DEFINES  := FLM_USERS_PER_SLICE=3

# The eight-user slice, sized with growth 1.05 and the floorplan's own tap
# estimate, routed at 55.5%. Solved back from that result the growth is 1.04,
# which puts the derivative's outline at 56% of its own content.
SLICE_GROWTH := 1.04

# Spares at about 1% of the derivative slice's 6,488 um2 of cells
SLICE_SPARE_GRID := 6 10

# The 145 um spine edge puts the south end of a serpentine chain 140 um from
# the scan pins at its north end, so the chains return north
SLICE_SCAN_RETURN := 1

# The select of lane 0's SRAM read data, 74 loads over 34 um beside the SRAM,
# read 331.5 ps of slew at FF after extraction against the 320 ps limit
# (flm12_slice_signoff_1), although global routing had put it inside. The
# repair after global routing keeps a margin of 10%.
SLICE_SLEW_MARGIN := 10

# The taller die puts each row of slice clock pins 84 um from the trunk's
# root. That routed wire on M5 read 97 ps of slew at TT at the row buffer
# (jishui_flm12, first route), so rows beyond 70 um get a repeater halfway.
# The eight-user rows lie 63 um out and read 55 ps.
TOP_TRUNK_REACH := 70

# The top's core chain ends in the south of the 297 um spine, where the
# register tree arrives late: its last register, which launches scan_out[8],
# read 42.5 ps after the clk_core mean at SS (flm12_top_signoff_2), inside
# the 43.4 ps that sign-off allows a port register at 868 ps but not the
# 41.65 ps at 833 ps, and the ECO rounds keep the tree. That register gets a
# tap of its own beside it, timed to the mean.
TOP_SCAN_TAP_PORTS := scan_out[8]

# The clock nets of the tree's root, delay chains and repeaters carry the
# tree's non-default rule of double spacing. Its own route stage ends clean,
# but a detailed route of the routed derivative top read afresh, with no
# edit at all, holds that spacing against the rails and the pins of the
# chains' own cells at 60 places on 20 such nets, and its iterations do not
# clear them (eco12_top_1). With the rule taken off the same wires, the
# router's check finds none. The top's round takes it off before its route.
ECO_TOP_CLEAR_NDR := 1

# Top spares at about 1% of the derivative top's 1,654 um2 of cells
TOP_SPARE_GRID := 2 5

# Slice power in the top's own drop estimate, as the derivative slice drew in
# its sign-off run (51.8 mW, flm12_slice_signoff_2)
TOP_SLICE_POWER_MW := 52

else
$(error USERS_PER_SLICE is 2 or 3, not $(USERS_PER_SLICE))
endif

export USERS_PER_SLICE RTL_DEFINES
