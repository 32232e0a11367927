run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
top_place_1,bcf2031,top,place,-166.7,-1878.5,28.4,0,,111812,16440,placed estimate at SS with ideal clocks; all misses from the core reset register; +41.2 ps without them; hold before CTS
top_place_2,1feb9bf,top,place,-791.6,-92857.8,30.5,0,,111835,16399,RTL 4f3ab69 resets the port stations from the core_rst_n pin directly; -51.0 ps without the reset paths (south writeback control and clock gate enables)
