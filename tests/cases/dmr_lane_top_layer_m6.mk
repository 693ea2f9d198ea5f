include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/dmr_lane/config.mk
export MAX_ROUTING_LAYER = M6
