export DESIGN_NICKNAME = cribyn_dmr-b0

# The A0 scripts derive the moved notch edge, its ingress pins and the top's own rows,
# blockages and grid from the name above; everything else is A0's.
include $(dir $(lastword $(MAKEFILE_LIST)))../cribyn_dmr/config.mk
