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
RTL_DEFINES  :=

else ifeq ($(USERS_PER_SLICE),3)

SLICE_CONFIG := flm12_slice
TOP_CONFIG   := jishui_flm12
RTL_DEFINES  := FLM_USERS_PER_SLICE=3

else
$(error USERS_PER_SLICE is 2 or 3, not $(USERS_PER_SLICE))
endif

export USERS_PER_SLICE RTL_DEFINES
