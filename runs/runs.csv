run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
top_place_1,bcf2031,top,place,-166.7,-1878.5,28.4,0,,111812,16440,placed estimate at SS with ideal clocks; all misses from the core reset register; +41.2 ps without them; hold before CTS
top_place_2,1feb9bf,top,place,-791.6,-92857.8,30.5,0,,111835,16399,RTL 4f3ab69 resets the port stations from the core_rst_n pin directly; -51.0 ps without the reset paths (south writeback control and clock gate enables)
slice_synth_1,4eb6afd,slice,synth,-109.2,,,,,73415,11664,synthesis estimate of the layout; ingress dispatch store RAM wrapper and slice top from the work tree before their commit (input sum 5df71cda741d); 22307 registers 82 clock gates 24 macros
slice_place_1,4eb6afd,slice,place,16.3,0.0,24.3,0,,94579,15237,placed estimate at SS with ideal clocks after setup repair (-52.3 ps before it); 4441 taps not counted; utilization 68.8% against 62.8% at the floorplan; hold before CTS
slice_synth_2,70956ce,slice,synth,-73.0,,,,,72963,11560,synthesis estimate of the layout; slew limit 250 ps; work-tree RTL (input sum 987337785d7b); 22307 registers 82 clock gates 24 macros
slice_place_2,70956ce,slice,place,19.3,0.0,24.8,0,,84382,14089,placed estimate at SS with ideal clocks after setup repair (-30.4 ps before it); slew limit 250 ps; utilization 65.5% against 62.7% at the floorplan; 194.832 x 164.16 um
