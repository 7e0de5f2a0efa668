include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/cor_chan/config.mk
export MAX_ROUTING_LAYER = TopMetal2 # above the partition's limit
