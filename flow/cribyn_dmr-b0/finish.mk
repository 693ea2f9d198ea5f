export DESIGN_NICKNAME = cribyn_dmr-b0

# The clock tree and global route take A0's settings, as placement does.
include $(dir $(lastword $(MAKEFILE_LIST)))../cribyn_dmr/finish.mk

# ECO ON THE ROUTED TOP
# At A0's 4 ps for hold, B7 held by 4.4 ps in the flow and by 0.5 ps at
# sign-off; at 6 ps (B8) its record bus stays at 410.6 ps in flat timing.
export ECO_HOLD_MARGIN = 6
