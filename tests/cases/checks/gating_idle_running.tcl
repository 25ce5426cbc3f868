# 7 nets over 1000.0 ns
set_net_activity {clk} 0.208 0.5
set_net_activity {u_tile0/gated} 0 0
set_net_activity {u_tile1/gated} 0.208 0.5
set_net_activity {compound_clk} 0 0
set_net_activity {feeder_clk} 0 0
set_net_activity {queue_clk} 0 0
set_net_activity {setup_clk} 0.0001 0.0002
