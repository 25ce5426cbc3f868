# ECO 3 (the resets' networks) on the routed top of release 1.3, as the flow
# variant eco3 of the top over the low-power tile
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_top_lp/config.mk
