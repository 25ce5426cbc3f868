# The top of release 1.3 is release 1.2's routed top over the low-power tile,
# as the flow variant lp of the top: only the tile's views change.
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_top/config.mk

TILE_VIEWS := $(WORK_HOME)/results/ihp-sg13g2/mbf_tile/lp
