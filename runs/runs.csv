run,rtl_commit,flow,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,4551322,working tree before 03b8483,synthesis,,,,,,25973,105891,flat netlist; SLVT 12.1% of cells
001,4551322,working tree before 03b8483,global placement before repair,-23.6,-119.2,39.9,,,,,ideal clocks at SS with 5% OCV and 28 ps uncertainty
001,4551322,working tree before 03b8483,global placement after repair,11.6,0.0,34.5,0,,27174,104457,area is cells plus macros; utilization 48.1%; SLVT 7.1%
