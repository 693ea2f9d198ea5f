export DESIGN_NICKNAME = cribyn_dmr-b0

# The clock tree and global route take A0's settings, as placement does.
include $(dir $(lastword $(MAKEFILE_LIST)))../cribyn_dmr/finish.mk
