run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
top_place_1,bcf2031,top,place,-166.7,-1878.5,28.4,0,,111812,16440,placed estimate at SS with ideal clocks; all misses from the core reset register; +41.2 ps without them; hold before CTS
