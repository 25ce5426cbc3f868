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
