run,level,cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,change
placement-tile-1,mbf_tile,20744,3_place,2.021,0.000,0.048,0,not run,409936,"first floorplan, sample write pins west of the coefficient pins"
placement-tile-2,mbf_tile,20744,3_place,1.820,0.000,not read,0,not run,410455,coefficient pins west and sample write pins over the middle
placement-tile-3,mbf_tile,11176,3_place,1.784,0.000,0.053,0,not run,325184,"second netlist, growth allowance 17.5%"
placement-tile-3-tree,mbf_tile,11176,4_1_cts,0.670,0.000,0.076,not run,not run,343417,trial clock tree and hold repair on placement-tile-3
placement-tile-4,mbf_tile,11185,3_place,1.801,0.000,0.019,0,not run,324273,"third netlist, growth allowance 15%"
placement-top-1,mbf_top,14640,3_place,-0.069,-0.069,-0.613,0,not run,6539251,"first floorplan, tiles of 972 um"
placement-top-2,mbf_top,14640,3_place,-0.029,-0.029,-0.535,19,not run,6549644,"output queue registers fenced east, 250 um of logic under the north edge, scan_en at the middle"
placement-top-3,mbf_top,14640,3_place,0.509,0.000,-0.648,0,not run,6541311,the queue's own gates join its region
placement-top-4,mbf_top,14609,3_place,0.364,0.000,-0.618,4,not run,5724250,"second netlists, tiles of 860 um"
placement-top-5,mbf_top,14609,3_place,-0.289,-0.577,-0.653,204,not run,5727376,queue region over the east half of the last column
placement-top-6,mbf_top,14609,3_place,0.407,0.000,-0.619,1,not run,5722532,tile row 250 um short of the east edge
placement-top-7,mbf_top,14581,3_place,0.526,0.000,-0.632,0,not run,5655540,"third netlists, tiles of 851 um"
placement-tile-5,mbf_tile,12986,3_place,1.859,0.000,0.023,0,not run,378783,"HISTORY_DEPTH 12 netlist, growth allowance 15%"
placement-top-8,mbf_top,14635,3_place,0.212,0.000,-0.538,0,not run,6142535,"HISTORY_DEPTH 12 netlists, on the views of placement-tile-5"
route-tile-1,mbf_tile,12986,4_1_cts,1.849,0.000,0.051,not run,not run,not read,"tree at leaves of 8, repair after the tree on the SDC read again, hold margin 0.05"
route-tile-1,mbf_tile,12986,5_1_grt,1.687,0.000,not read,0,not run,not read,"adjustments 0.65, 0.15, 0.15 on Metal2 to Metal4"
route-tile-1,mbf_tile,12986,6_final,1.850,0.000,0.028,0,0,394659,sign-off port_buffers failed on three scan ports
route-tile-2,mbf_tile,12986,4_1_cts,1.744,0.000,0.051,not run,not run,394648,scan ports buffered after stitching
route-tile-2,mbf_tile,12986,5_1_grt,1.771,0.000,0.068,0,not run,396138,
route-tile-2,mbf_tile,12986,6_final,2.002,0.000,0.066,0,0,396247,whole sign-off fails only mutants and record
route-top-1,mbf_top,14635,4_1_cts,0.311,0.000,0.100,not run,not run,6147555,"on the views of route-tile-2, hold margin 0.1, 522 diodes at the tiles"
route-top-1,mbf_top,14635,5_1_grt,0.273,0.000,0.101,186,not run,6173510,"tile's adjustments 0.65, 0.15, 0.15; stopped"
route-top-2,mbf_top,14635,5_1_grt,not read,not read,not read,6,not run,not read,Metal2 at 0.3; stopped
route-top-3,mbf_top,14635,5_1_grt,not read,not read,not read,2,not run,not read,"Metal2 0.2, Metal3 and Metal4 0.1; stopped"
route-top-4,mbf_top,14635,5_1_grt,0.201,0.000,0.100,1,not run,6172200,"Metal2 0.15, Metal3 and Metal4 0.05"
route-top-4,mbf_top,14635,6_final,0.426,0.000,0.009,1,0,6172205,sign-off setup -2.536 from reg_rst_n to s_axi_wready
route-top-5,mbf_top,14635,6_final,0.156,0.000,0.013,2,0,6173486,"reg_rst_n among the register pins, flow SDC bounds the resets' late side; sign-off port_buffers failed on smp_data[78], tile at 49.0%"
route-tile-3,mbf_tile,12986,3_place,1.761,0.000,0.018,0,not run,380053,"growth allowance 9%, die 895.20 x 899.64, port buffers dont_touch"
route-tile-3,mbf_tile,12986,4_1_cts,1.663,0.000,0.050,not run,not run,397178,
route-tile-3,mbf_tile,12986,5_1_grt,1.689,0.000,0.052,0,not run,398056,
route-tile-3,mbf_tile,12986,6_final,1.902,0.000,0.060,0,0,398154,final utilization 51.9%
route-top-6,mbf_top,14635,3_place,0.225,0.000,-0.635,0,not run,5968693,"on the views of route-tile-3, die 4862.40 x 2434.32, port buffers dont_touch"
route-top-6,mbf_top,14635,4_1_cts,-0.013,-0.013,0.100,not run,not run,5981398,
route-top-6,mbf_top,14635,5_1_grt,0.063,0.000,0.099,0,not run,6008610,
route-top-6,mbf_top,14635,6_final,0.228,0.000,0.131,0,0,6013569,"ECO on the extracted route: hold -0.012 at u_bank0 A_ADDR[2] and 161 ends under the 0.1 margin, 558 hold buffers"
route-top-7,mbf_top,14514,3_place,-0.850,-5.189,-0.620,0,not run,5971054,"netlist with the reset bypass muxes kept; flow SDC still bounds the resets' late side"
route-top-7,mbf_top,14514,4_1_cts,-0.866,-1.612,0.100,not run,not run,5983513,
route-top-7,mbf_top,14514,5_1_grt,-0.764,-1.428,0.100,3,not run,6003200,
route-top-7,mbf_top,14514,6_final,-0.576,-1.091,0.132,3,0,6008008,misses are rst_n through the test bypass to s_axi_awready and s_axi_arready
route-top-8,mbf_top,14514,3_place,0.189,0.000,-0.531,0,not run,5968232,"resets' late side untimed in the flow again, reg_rst_n back at the middle of the north edge"
route-top-8,mbf_top,14514,4_1_cts,-0.009,-0.009,0.101,not run,not run,5980180,
route-top-8,mbf_top,14514,5_1_grt,-0.066,-0.071,0.100,0,not run,5998060,
route-top-8,mbf_top,14514,6_final,0.073,0.000,0.009,0,0,5998057,ECO found nothing to mend
eco-top-8,mbf_top,14514,6_final,0.073,0.000,0.075,0,0,5998057,"ECO stage acting on ends under 35 ps of hold on route-top-8: 115 hold buffers, 234 nets routed again"
route-top-9,mbf_top,14514,3_place,0.256,0.000,not read,0,not run,5972899,"feeder input registers beside the sample pins, tile views from each corner's parasitics"
route-top-9,mbf_top,14514,5_1_grt,-0.110,-0.470,not read,14,not run,not read,"14 gcell edges over the adjusted capacity, all with free tracks"
route-top-9,mbf_top,14514,6_final,0.240,0.000,0.072,14,0,6008871,"ECO from hold +0.019: 11 ends under 35 ps, 146 hold buffers, 272 nets routed again"
eco1-top-1,mbf_top,14624,6_final,0.209,0.000,0.070,not read,0,6012159,"ECO 1 on route-top-9: 36 registers' cones in (723 cells added, 465 removed, none resized or moved), 1,346 nets routed again"
eco2-top-1,mbf_top,14624,6_final,0.224,0.000,0.072,not read,0,6012159,"ECO 2 on eco1-top-1: bridges on the 49 nets of the gates at 0.9 of the antenna limits or more, no cell changed, base layers equal"
route-tile-lp-1,mbf_tile,14458,3_place,1.540,0.000,not read,0,not run,not read,"low-power tile: a registers apart, write path held at zero on groups not written; release 1.0's floorplan"
route-tile-lp-1,mbf_tile,14458,5_1_grt,not read,not read,not read,3,not run,not read,"antenna repairs 10% below the limits after global routing"
route-tile-lp-1,mbf_tile,14458,6_final,1.705,0.000,0.077,3,0,409851,"ECO stage found nothing to mend; sign-off 9.466 mW against 12.525 mW for route-tile-3"
lp-top-1,mbf_top,14624,6_final,0.054,0.000,0.067,not read,0,6012159,"eco2-top-1 read again from its DEF over route-tile-lp-1's views; timing and power (55.19 mW) from sign-off, worst setup at the tiles' rst_n"
route-tile-lp-2,mbf_tile,14458,3_place,0.940,0.000,not read,0,not run,not read,"route-tile-lp-1 with rst_n arriving at 7.2 ns in the layout's constraints, as the top delivers it"
route-tile-lp-2,mbf_tile,14458,5_1_grt,not read,not read,not read,4,not run,not read,"antenna repairs 10% below the limits after global routing"
route-tile-lp-2,mbf_tile,14458,6_final,1.223,0.000,0.049,4,0,409042,"ECO stage found nothing to mend; sign-off 9.474 mW, setup +1.422 ns at the reset path, hold +0.054 ns"
lp-top-2,mbf_top,14624,6_final,0.293,0.000,0.067,not read,0,6012159,"eco2-top-1 read again from its DEF over route-tile-lp-2's views; timing and power (55.23 mW) from sign-off"
eco3-top-1,mbf_top,14624,6_final,not read,not read,not read,not read,0,not read,"ECO 3 on lp-top-2: reset networks rebuilt as balanced trees, synchronizers beside the pins; first sign-off failed routing, grid, electrical and frozen (layers and supplies not set on a database from DEF, no input buffers, diodes lost); after the fixes every layout check passed, assertion 4.466 ns slow through 1.5 ns of hold cells on the pin"
eco3-top-2,mbf_top,14624,6_final,0.404,0.000,0.068,not read,0,6021015,"synchronizers' leaf 0.7 ns up their old tree, no hold cells on the pins; sign-off 55.30 mW, assertion 3.003 ns core and 2.854 ns register at the slow corner (12.014 and 7.860 before)"
grade120-placed-1,mbf_tile,14547,3_place,1.225,0.000,not read,not read,not run,not read,"release 1.4's RTL (release 1.3's tile) synthesized and placed at 8.333 ns with the grade's constraints; no end under 1.2 ns"
grade120-placed-1,mbf_top,14683,3_place,-0.330,-27.024,not read,not read,not run,not read,"release 1.4's RTL at 8.333 ns over release 1.4's tile views; all 256 bank read captures and 13 of the coefficient memory's miss"
grade120-placed-1,mbf_top,14683,4_cts,-0.392,not read,not read,not read,not run,not read,"after the tree: bank reads -0.079, reset release at the output queue -0.392, reg_phase -0.284, squared distances +0.244 with 44 levels"
grade120-route-1,mbf_tile,14547,6_final,1.253,0.000,0.070,not read,0,410392,"the grade's tile on release 1.0's outline; sign-off 11.106 mW; its own reset distribution 2.01 ns, which left T_a missed at the top"
grade120-route-1,mbf_top,15012,6_final,0.278,0.000,0.059,not read,0,not read,"memories' read clocks 0.8 ns up the tree, AXI ready registers; sign-off 65.01 mW; the view had a 5.36 ns clk arc at awready that no mode has, dropped for the core-ready bypass's test arm on the pin"
grade120-route-2,mbf_tile,14547,6_final,0.537,0.000,0.081,not read,0,409891,"rst_n arriving 7.0 ns in the layout's constraints; own reset distribution 0.37 ns; sign-off 10.991 mW"
grade120-route-2,mbf_top,15042,6_final,0.367,0.000,0.072,not read,0,6035167,"reset stage with scan_en held and ends within reach closed, core-ready register one tree level earlier; sign-off 64.867 mW; core reset 2.895 ns to the last pin, out_valid 3.568 ns"
grade120-route-3,mbf_top,15052,6_final,0.233,0.000,0.072,not read,0,6033144,"coefficient memory path and window request from copies without an asynchronous reset (review G2, G5); core-ready register 0.33 ns up the tree and scan input buffers beside their pins for the views; sign-off 65.007 mW"
eco4-top-1,mbf_top,14726,5_5_resets,not read,not read,not read,not read,not read,not read,"layout 1: reset stage stopped, core network of one sink behind two synthesis inverters; core-ready bypass's test arm moved to the rst_n pin"
eco4-top-1,mbf_top,14680,6_final,0.358,0.000,0.070,not read,not read,not read,"layout 2: divider and configuration cleared through an OR with reg_ready; register interface's proof failed on the divider, replaced"
eco4-top-1,mbf_top,not read,6_final,not read,not read,not read,not read,not read,not read,"layout 3: divider cleared at clk edges; sign-off's rtl and mutants checks could not read the edge assertion, and the OR clear was open after a release, replaced"
eco4-top-1,mbf_top,not read,5_5_resets,not read,not read,not read,not read,not read,not read,"layouts 4 and 5: configuration cleared from a clk register; reset stage stopped on the register network behind paired inverters"
grade120-route-4,mbf_top,not read,3_3_place_gp,not read,not read,not read,not read,not read,not read,"layout 1: scan stitch stopped on a buffer between the core-ready synchronizer's stages"
grade120-route-4,mbf_top,not read,6_final,0.233,0.000,0.067,not read,not read,not read,"layout 2: OR clear of divider and configuration, replaced"
grade120-route-4,mbf_top,not read,6_final,0.151,0.000,0.074,not read,not read,not read,"layout 3: divider cleared at clk edges, OR clear of the configuration, replaced"
eco4-top-1,mbf_top,14722,6_final,0.588,0.000,0.042,not read,not read,6017876,"layout 6: configuration cleared from a clk register, reset stage's even-polarity pass; test_mode path to the configuration 5.3 ns, replaced"
eco4-top-1,mbf_top,not read,6_final,0.423,0.000,0.027,not read,not read,not read,"layout 7: the configuration's clear in a wrapper with a balanced tree; test_mode path 4.933 ns, replaced"
eco4-top-1,mbf_top,not read,6_final,0.570,0.000,0.065,not read,not read,not read,"layout 8: clear register moved beside reg_rst_n, 3.739 ns but a 344 fF load, taken back"
eco4-top-1,mbf_top,14742,6_final,0.571,0.000,0.065,not read,not read,not read,"layout 9: test arm on the reg_rst_n pin; test_mode path 3.924 ns against 3.5 and out_ready view arc 14.0 ps over 12.9, replaced"
grade120-route-4,mbf_top,15051,6_final,0.253,0.000,0.068,not read,not read,6033164,"layout 4: configuration cleared from a clk register; test_mode path 5.288 ns, replaced"
grade120-route-4,mbf_top,not read,6_final,-0.142,-0.143,0.070,not read,not read,not read,"layout 5: configuration tree; reg_phase output and a memory read miss setup, replaced"
grade120-route-4,mbf_top,15024,6_final,0.287,0.000,0.063,not read,not read,not read,"layout 6: test arm on the reg_rst_n pin; test_mode path 3.711 ns against 3.65, replaced"
eco4-top-1,mbf_top,14742,6_final,0.571,0.000,0.065,not read,0,6019293,"kept: configuration tree bounded at 1.6 ns, out_ready buffer 195 um from its pin; test_mode path 2.884 ns; 55.67 mW"
grade120-route-4,mbf_top,15024,6_final,0.281,0.000,0.063,not read,0,6033877,"kept: configuration tree bounded at 1.6 ns; test_mode path 2.544 ns; 64.56 mW"
