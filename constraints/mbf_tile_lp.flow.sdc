# the flow reads a copy of this file beside its results, so the tile's own
# layout constraints are found through the flow's configuration
source [file join $::env(MBF_CONSTRAINTS) mbf_tile.flow.sdc]

# core reset as the top of release 1.2 delivers it
# Its reset tree brings rst_n to the tiles about 6.8 ns after the mean clock
# arrival at a tile's registers at the slow corner, against the 3.0 ns of the
# tile's own budget. The low-power tile's layout is repaired against that
# arrival with 0.4 ns in hand, so that its reset tree leaves the top margin.
set_input_delay {*}$outside -max 7.2 [get_ports rst_n]
