run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
top_place_1,bcf2031,top,place,-166.7,-1878.5,28.4,0,,111812,16440,placed estimate at SS with ideal clocks; all misses from the core reset register; +41.2 ps without them; hold before CTS
top_place_2,1feb9bf,top,place,-791.6,-92857.8,30.5,0,,111835,16399,RTL 4f3ab69 resets the port stations from the core_rst_n pin directly; -51.0 ps without the reset paths (south writeback control and clock gate enables)
slice_synth_1,4eb6afd,slice,synth,-109.2,,,,,73415,11664,synthesis estimate of the layout; ingress dispatch store RAM wrapper and slice top from the work tree before their commit (input sum 5df71cda741d); 22307 registers 82 clock gates 24 macros
slice_place_1,4eb6afd,slice,place,16.3,0.0,24.3,0,,94579,15237,placed estimate at SS with ideal clocks after setup repair (-52.3 ps before it); 4441 taps not counted; utilization 68.8% against 62.8% at the floorplan; hold before CTS
slice_synth_2,70956ce,slice,synth,-73.0,,,,,72963,11560,synthesis estimate of the layout; slew limit 250 ps; work-tree RTL (input sum 987337785d7b); 22307 registers 82 clock gates 24 macros
slice_place_2,70956ce,slice,place,19.3,0.0,24.8,0,,84382,14089,placed estimate at SS with ideal clocks after setup repair (-30.4 ps before it); slew limit 250 ps; utilization 65.5% against 62.7% at the floorplan; 194.832 x 164.16 um
top_place_3,8bef888,top,place,51.8,0.0,28.7,0,,,16603,RTL b7d6933 with a reset flop in each port station; one buffer per station beside the core reset register (-173.2 ps with one net to all 16); wb2/wb3 writeback over the north slices +93 ps; clock gate enables +169 ps; ideal clocks
top_place_4,87d4cda,top,place,-7.3,-7.3,30.2,0,,108022,16210,reset pin flops in the reset register's region; worst path core reset register to the northeast writeback station's reset flop; ideal clocks; hold before CTS
slice_synth_3,971cc1d,slice,synth,0.0,,,,,72872,11542,synthesis estimate of the layout (met with 0 ps to spare); clean export of the commit; 22325 registers 82 clock gates 24 macros
slice_place_3,971cc1d,slice,place,22.4,0.0,22.3,0,,83702,14055,placed estimate at SS with ideal clocks after setup repair (-8.7 ps before it); utilization 65.4% against 62.7% at the floorplan; 194.832 x 164.16 um; early sign-off fails sdc for want of port entries in the configuration
top_place_5,e71e1f5,top,place,39.3,0.0,29.4,0,,107984,16748,placement scripts of 87d4cda on the slice views of slice_place_3; worst path core_rst_n pin to the reset register; wb3 writeback data over slice 1 +68.2 ps; ideal clocks; hold before CTS
top_place_6,a823c5d,top,place,25.8,0.0,29.9,0,,108164,16839,slice abstract and views of the routed slice (204.768 x 170.64 um); die 421.524 x 663.12 um; writeback pins by halves; worst path core_rst_n pin to the reset register; early sign-off passes sdc constrained exceptions and taps; ideal clocks
top_cts_1,a823c5d,top,cts,-118.0,-1668.6,-1.1,,,124156,18234,fresh global routes at SS (FF: WNS +145.9 ps hold +0.4 ps); the run's own routes WNS -138.1 ps hold +4.4 ps; slice pins 412 to 415 ps at SS against 330 budgeted; stations 650 to 728 ps against slice registers at 690 ps; 11859 hold buffers 5.4%; not routed
top_place_7,b387bbc,top,place,26.3,0.0,31.5,0,,,,RTL 0d87c4c (writeback stations behind eight clock gates); estimates from the extraction rules; north slices 24 nm below the row pattern; ideal clocks; hold before CTS
top_cts_2,b387bbc,top,cts,-8.9,-55.6,5.2,,,130528,17459,stage's own global routes at SS; slice pins 370.5 to 377.6 ps; stations 591.8 to 703.7 ps; second hold repair at the shift mode's least input delay of 0 (-21.7 to +0.2 ps); 20444 hold cells 7.50%; fresh-session reports not rerun
top_route_1,5219caa,top,route,-15.2,-83.3,9.0,0,39668,118497,17162,detailed route bounded to 300 s and not closed (shorts on M3 M5 M6 at the east edge and slice pin edges and the traversal region corners); extracted over shorts: slice pins 325.0 to 332.9 ps at SS; slice registers 604.6 ps; writeback stations to 669.4 ps; shift hold +22.7 SS +9.0 FF; hold buffers 7.33%
slice_cts_1,541220d,slice,cts,5.5,0.0,5.7,,,91924,14906.5,placement estimate at SS and FF after repair; outline 203.04 x 168.48; work-tree flow before 9146d8c; gates sized and skew bound 30 ps; flops 275.0 ps and register files 252.7 ps at SS; 6748 hold buffers 3.5%; hanging the register files on the built tree gave 8.5 ps of lead
slice_route_1,541220d,slice,route,25.2,0.0,5.0,0,0,93996,15106.1,extracted at SS and FF; work-tree flow before 9146d8c; 4931 router violations at the register files' pin edges until M5 was blocked over the pin strips; utilization 64.3% so growth 1.152 for the outline; 8728 hold buffers 4.6%
slice_route_2,9146d8c,slice,route,24.3,0.0,4.1,0,0,94719,15170.3,extracted at SS and FF; 204.768 x 170.64 um; skew bound 45 ps (30 ps gave 64.8%); utilization 63.1%; 9534 hold buffers 5.0%; a clean clone gave the same files
slice_signoff_1,9146d8c,slice,signoff,32.1,0.0,1.9,,,,,whole run killed by the memory limit at 64 min without a verdict; lvs wells 267 n-wells without a tap; ir 1.07% VDD 1.12% VSS; gatesim 0 of 22 (state before reset); clocks sdc constrained exceptions not finished
slice_route_3,e86b20f,slice,route,17.0,0.0,4.2,0,0,94747,15198.8,extracted at SS and FF; fill in the keep-out strips; M5 straps 2.7 um and 1.08 um over the register files; scan inputs' earliest delay 0 ps; utilization 63.2%; 8394 hold buffers 4.3%; flops 280.1 ps and register files 254.5 ps at SS
slice_signoff_2,e86b20f,slice,signoff,24.4,0.0,4.5,,,,,power ir and slack from a clean clone: ir 0.32% on both nets and 297.4 mW; placement grid macros routing drc lvs clocks sdc constrained and exceptions passed in runs of their own; clock arrival 281.7 ps SS 177.0 ps FF; skew 32.4 ps; port skew 14.2 ps
ci_clean_1,5cfed39,both,ci,17.0,,4.2,,0,94747,15198.8,make -j2 ci from a clean clone in 31 min: slice routed +17.0 ps setup +4.2 ps hold 63.2% full hold buffers 4.32%; top clock tree -347.9 ps setup +18.5 ps hold on global-route estimates; every miss listed in signoff/pending
slice_signoff_3,c354fa0,slice,signoff,24.4,0.0,4.5,,0,,15199,whole run: SIGNOFF PASS hgs_slice (28 passed) from a clean build folder; 297.4 mW; drc on 76 of 378 windows; slice layout equal to slice_route_3
top_route_2,c354fa0,top,route,,,,0,31,,,slotted slice abstract; full detailed route: 31 markers in five places at the east edge (pins under M6 strap ends); global routes after repair -25.1 ps setup +8.5 ps hold; database removed by the failing stage
top_route_3,c354fa0,top,route,,,,,3012,,,every east and west M6 edge pin 0.3 um long in the floorplan; global route left overflow; 3012 markers after ten iterations at the traversal region corners; stopped
top_route_4,69c6d4e,top,route,,,,0,0,,,in-stage repair on top_route_2's design (marked nets' M6 pins lengthened and re-routed): router and finish_route counted 0 but extraction found 8 nets on an M6 supply strap; stopped by the connection check
top_route_5,89ee786,top,route,,,,36733,276694,,,floorplan strap spans corrected; placement moved and the route did not converge (east slice-band corners x 381 y 435 um); stopped at the fourth iteration
top_route_6,9bb6256,top,route,-24.3,-92.4,7.1,0,31,123536,17435.9,same route as top_route_2 with the stage ending on its counts; extracted over the markers: SS hold +21.2 ps; slice pins 323.9 to 327.5 ps; insertion 647.7 ps; flat func SS -13.6 ps; hold buffers 8.67%; GDS written
ci_clean_2,e753631,both,ci,-24.3,,21.2,,31,,,make -j2 ci from a clean clone with an empty HOME in 42 min: function checks of both levels; slice routed +17.0 ps setup +4.2 ps hold 0 markers; top routed -24.3 ps setup +21.2 ps hold and 31 markers (both listed); routed netlists of both levels EQUIVALENT; every miss listed in signoff/pending
top_signoff_1,9bb6256,top,signoff,-10.1,-40.5,,,,,,whole run on top_route_6 not ended after 2 hours (drc on window 263); lock design size bench coverage grid macros corners mutants passed; gatesim (slice assertions before reset reaches them) lvs (3 router shorts) parasitics (23 clock trunk nets partial) electrical (398 slew pins at SS) slack (-10.1 ps setup at SS) failed
top_cts_3,c0f6090+,top,cts,-131.1,-65450.5,17.1,,,,,flow of c0f6090 with M7 straps from 3 um and trunk nets renamed and repair_design on the global routes (not committed as run): the layout tool's own noise cures in repair_design put 34368 buffers into 33560 nets over or into the slices; SS setup -131.1 ps after the repairs; stopped before routing; the cures are turned off for the repairs on global routes
top_gatesim_1,575dfef,top,signoff,,,,,,,,signoff --only design gatesim on the routed top of top_route_6 with the RTL checks starting at the first reset: the synthesized netlist's runs pass from three random starts and all ones; the routed netlist's run stopped in the netlist reader on the clock trunk nets named as their driving instances (mended in 00003c9)
top_signoff_2,9bb6256,top,signoff,-10.1,,,,,,,whole run on top_route_6 stopped after 56 minutes for the new layout (drc on window 116): as top_signoff_1 and also rtl structure crossings equiv power and ir stopped in the netlist reader on nets named as instances; placement: OpenROAD's check_placement stopped on a range error with no row across the slices' height
top_route_7,73bd020,top,route,-6.2,-40.1,6.3,0,0,124553,17384.2,M7 straps from 3 um (M6 straps end 3 um inside the east edge): 0 router markers and 0 antenna faults; SS hold +19.2 ps; shift FF hold +3.1 ps; 607 slew and load violations at SS; flat func SS -4.9 ps (6 endpoints); latest clock sink 651.2 ps; hold buffers 9.56%
top_final_1,73bd020+,top,final,,,,,1069,,,ECO on top_route_7 with slew and load repair and setup and hold repair on its extraction (not committed as run): 2158 nets rerouted; 1105 router violations left at the west traversal stations' corners (x 39 um y 220 and 441 um)
top_final_2,73bd020+,top,final,-12.7,-474.8,-2.9,,640,,,ECO on top_route_7 with slew and load repair alone (not committed as run): limit violations 607 to 45 but 640 markers left at the same two corners and hold -2.9 ps
top_final_3,00003c9,top,final,-6.2,-40.1,6.3,0,0,,,final stage without repairs: 23 nets renamed; 1280 channel rows under placement blockages; the routing of top_route_7 unchanged
top_route_8,eaff51f+,top,route,-235.8,,0.8,,7063,,,route stage with slew and load repair after the hold repairs on the global routes and the noise cures off around it (not committed): 1658 buffers in 1650 nets; setup at SS fell to -235.8 ps on the global routes (repeaters over the slices are moved to the band edges before legalizing); stopped at the fifth iteration of the detailed route with 7063 violations; scripts reverted
ci_clean_3,eb6c85e,both,ci,-6.2,,6.3,,0,,,make -j2 ci from a clean clone with an empty HOME in 47 min: function checks of both levels; slice routed 0 markers; top through the final stage with 0 markers and -6.2 ps setup at SS (listed); routed netlists of both levels EQUIVALENT; hold buffers flat timing and clock budget misses listed in signoff/pending
slice_signoff_4,eb6c85e,slice,signoff,24.4,,4.5,,0,72895,15198.8,whole run at the current RTL: SIGNOFF PASS hgs_slice 28 passed; same layout and figures as slice_signoff_3; 118 min beside CI and the top's audits
top_struct_1,4392480,top,signoff,,,,,,,,signoff --only structure crossings on top_final_3 with the AHB structure and the crossings listed: 7 of 7 and 7 of 7 pass
top_levels_1,ab5a005,top,signoff,,,,,,,,signoff --only levels on top_final_3 after slice_signoff_4: the slice's run says PASS on the same GDS and RTL
top_audit_1,ab5a005,top,signoff,,,,,,,,signoff --only sdc exceptions constrained clocks with patience 6 on top_final_3: the SS audits of both modes still running after 130 minutes when recorded
top_cts_4,743adf4+,top,cts,,,,,,,,shift constraints at 30 ps least input delay and one hold repair; north-west writeback hold margin; slew and load repaired with 35%/20% in hand; H-tree built under the double-spacing rule at the least width; grid with M5 at 2.688 um: estimates put the slice clock pins at 406.7 ps against the 330 ps budget; stopped after the clock tree stage (not committed as run)
top_route_9,743adf4+,top,route,-45.5,,6.9,,1567,,,as top_cts_4 with the tree built under the double-width rule and routed under the double-spacing one and a writeback lag of 25 ps: global routes -45.5 ps after repair; detailed route at 1567 violations after ten passes (445 at the east pins before the M5 via stacks 2.9 and 5.6 um inside the edge); stopped (not committed as run)
top_route_10,ad528e1,top,route,-5.9,,5.3,0,0,116593,17263.4,M5 straps every 2.7 um (last 3.7 um inside the east edge): global routes -5.9 ps after repair and +5.3 ps hold; 0 router markers and 0 antenna faults; 121 um of H-tree wire as taper
top_final_4,ad528e1,top,final,-6.2,-40.2,5.7,0,0,116593,17263.4,final stage without repairs: flow SS setup -6.2 ps (port station to east outputs) hold +8.3 ps SS +5.7 ps FF; 432 slew and load violations at SS; hold buffers 5.21%; SLVT 6.4%; flat func SS +4.0 ps hold +14.6 ps SS +4.2 ps FF; slice clock pins 320.2 to 322.3 ps; latest sink 631.2 ps; port stations up to 54.5 ps from the port registers' mean
top_signoff_4,ad528e1,top,signoff,29.1,,3.5,,2,116593,17263.4,whole run on top_final_4 in 2 h 24 min (audits judged at patience 12): SIGNOFF FAIL with 20 passed; slack constrained exceptions fail only on stale pending rows; open: electrical (208 slew pins at SS and 3 port buffers) ir (2.95% VDD 3.49% VSS with the slices' power) drc (2 M5.S.2 markers) clocks (port skew 62.1 ps against 35.45) sdc (shift least input delay 30 ps against 0); record stale
top_signoff_5,865cb11,top,signoff,,,-26.5,,,,,signoff --only slack sdc constrained exceptions clocks power --record on the layout of top_signoff_4 with the shift constraints at 0 ps least input delay: power passes 1340 mW; shift hold -26.5 ps SS -24.9 ps TT -26.0 ps FF from the core inputs into the port stations (3224 to 4925 endpoints); functional mode and setup met; audits not ended when recorded
top_signoff_6,066b137,top,signoff,29.1,,-26.5,,,,,signoff --only slack power --record on the layout of top_signoff_4: runs/signoff.csv takes setup 29.1 ps hold -26.5 ps (shift at the core inputs) and 1340.1 mW
ci_clean_4,f143c77,both,ci,,,,,,,,make -j2 ci from a clean clone with an empty HOME: failed in 29 min on flat timing's shift-mode hold (-11.5 ps SS, -4.1 ps FF) with no pending row; row added at 75d0cb2
ci_clean_5,75d0cb2,both,ci,-6.2,,5.7,,0,,,make -j2 ci from a clean clone with an empty HOME in 28 min: function checks, both levels through routing and the final stage with 0 markers, own checks; every miss (flat_timing clock_budget flow_setup_top_6_final) listed in signoff/pending
top_route_11,5c560e5+,top,route,-15.5,,7.0,0,34,,,record and result port buffers made HB4xp67 delay cells and hold repair with the core inputs at -10 ps (not committed as run): 34 router markers at the west traversal corner; hold +18.9 ps SS +7.0 ps FF in both modes; hold buffers 7.58%; north-east writeback stations +38.5 ps from the port registers' mean
top_route_12,5c560e5+,top,route,-56.9,-415.2,8.3,0,0,,,delay cells only on port buffers whose loads were within 10 um; input lead 35 ps; north-east writeback stations 22 ps early (not committed as run): a delay cell driving 11.4 fF missed setup by 56.9 ps; hold buffers 7.21%
top_route_13,5c560e5+,top,route,,,,,,,,a delay cell beside each record and result register's data pin: stopped in routing on a misread path (the global-route estimate at the congested west corner)
top_route_14,3d5a860,top,route,-48.7,,8.7,0,0,,,as top_route_13 with the delay cells in their station regions: 0 router markers and 0 antenna faults; global routes -140.1 ps before repair and -48.7 ps after
top_final_5,3d5a860,top,final,-20.0,-161.6,8.4,0,0,120567,17912.3,final stage without repairs: SS setup -20.0 ps (traversal valid inputs to the station clock gate enables) hold +20.7 ps SS +8.4 ps FF in both modes; hold buffers 7.05% (16224 cells with the 6464 delay cells); SLVT 6.9%; port registers -27.0 to +27.1 ps from their mean at SS and -20.4 to +33.2 ps at FF
ir_probe_1,5c560e5,top,ir,,,,,,,,layout tool's own static drop analysis of the top_final_4 layout with the slices at 297.4 mW each and the grid rebuilt (experiment outside the flow): 20.1 mV VDD 19.5 mV VSS; two M9 straps per net under each bump pad (4 um either side of its centre) 15.6 and 15.4 mV; with M8 every 6 um as well 14.7 and 13.0 mV
ci_clean_6,0f6c346,both,ci,-20.0,,8.4,,0,,,make -j2 ci from a clean clone with an empty HOME in 52 min (beside the sign-off run top_signoff_7): function checks, both levels through routing and the final stage with 0 markers and a top DEF identical to top_final_5's; every miss (check_targets_top flat_timing clock_budget flow_setup_top_6_final) listed in signoff/pending
top_signoff_7,3d5a860,top,signoff,-15.4,-121.1,,,2,120567,17912.3,whole run on top_final_5 with --record: hold met at every corner in both modes (shift inputs at 0 ps included); open: slack (setup -15.4 ps at SS at 14 traversal clock gate enables and 2 more) electrical (slew 273 pins at SS and one load; port buffers pass) ir (2.95% VDD 3.49% VSS) drc (2 M5.S.2 markers) clocks (port skew 38.8 ps at SS against 35.45); sdc fails only on a stale pending row; 19 checks passed when recorded
rebuild_7,bf193cf,both,final,-20.0,-161.6,20.7,0,0,120567,17912.3,the whole build folder rebuilt from committed files on a new machine: slice through routing and views and the top through the final stage; the same figures as top_final_5
slice_signoff_5,bf193cf,slice,signoff,24.4,,4.5,,0,72895,15198.8,whole run on the rebuilt slice: SIGNOFF PASS hgs_slice (29 passed; frozen antenna rebuilt levels faults not applicable); 297.4 mW and IR 0.32% as before; 57 minutes beside the top's flow runs
base_slack_7,bf193cf,top,signoff,-15.4,,5.7,,,,,signoff --only slack on the rebuilt top_final_5 layout: the same setup miss as top_signoff_7; endpoint table read for hold margins (slice station data pins 24 to 27 ps at FF at the least and 95 ps at the median) and port register arrivals
ir_probe_2,bf193cf,top,ir,,,,,,,,layout tool's own drop analysis of floorplan variants (flow/top/ir_probe.tcl; the variants were edited copies of flow/top/floorplan.py and are not committed): old grid 14.1 mV VDD 16.1 mV VSS; M9 2 um every 8 um per net 11.1 and 9.1; with M8 every 6 um 9.3 and 7.6; with M7 every 4 um too 8.9 and 6.9; M9 every 6 um 8.7 and 8.7
top_route_15,bf193cf,top,route,-6.6,,7.8,25,4185,,,uncommitted changes before routing (valid port buffers at their pins; M8/M9 denser at the floorplan; abstract grown; trunk count rounded up; result lead 30 ps): placed setup +34.7 ps; overflow at the west traversal corner; detailed route stopped at 4185 markers
top_route_16,bf193cf,top,route,-173.0,,-2.9,,19880,,,as 15 with the abstract grown on M3/M5 only and no hold padding at the tree; slew repair on global routes without the hook put 9492 buffers; stopped
top_route_17,bf193cf,top,route,-132.1,,0.2,,19119,,,as 16 with the hook: 1964 slew buffers; stopped after five passes
top_route_18,bf193cf,top,route,-30.6,,3.3,,12377,,,as 16 without the abstract's growth and global-route slew repair: the routing stage's padded hold repair put 6453 cells; stopped after five passes
top_final_6,9754318,top,final,-0.0,,6.8,0,0,120567,17912.3,first repairs on the routed top_route_14 database (grid anew; clock; Vt twins with margins read in the wrong unit): sign-off --only: setup -5.3 ps; hold -2.5 ps shift FF; slew 48 pins; VDD drop 2.24%; VSS supply pins on the old straps
top_final_7,9754318,top,final,,,,,7,,,hold cells taken out (300) and their 128 nets routed again: 7 router markers kept; not used
top_final_8,9754318,top,final,,,,,0,120567,17912.3,clock cells slowed against all registers' mean up to the tap: shift hold at FF -3.4 ps at traversal record registers (sign-off --only); supply pins moved and grid passing
top_final_9,9754318,top,final,17.2,0.0,20.6,0,0,120567,17912.3,final repairs as committed: 4702 Vt twins for setup (13 taken back) 193 for slew 220 slower clock cells; flat timing met (setup +15.3 ps SS hold +4.2 ps FF); slice pins 307.2 to 310.1 ps; hold buffers 7.05%; SLVT 11.0%
ir_probe_3,9754318,top,ir,,,,,,,,make ir-probe-top on top_final_9 (layout tool's analysis not sign-off): 10.5 mV VDD at the north-east output buffers and 7.9 mV VSS at u_slice2
top_signoff_8,7db309e,top,signoff,,,,,,,,whole run with --record on top_final_9: 9 checks passed then the out-of-memory killer ended it after about five minutes (a CI run and two leftover timing processes of an earlier --only run beside it); no verdict
ci_clean_7,7db309e,both,ci,17.2,,20.6,,0,,,make -j2 ci from a clean clone with an empty HOME in 39 minutes: function checks; both levels through routing and the final stage with 0 markers and a top DEF identical to top_final_9's; flat timing met; misses listed in signoff/pending (check_targets_top clock_budget)
top_signoff_9,7db309e,top,signoff,18.6,,-3.7,,2,120567,17912.3,--only every check but the constraint audits and faults with --record on top_final_9: 18 checks pass incl. grid lvs power gatesim mutants; setup met; hold shift FF -3.7 ps on 16 endpoints (unlisted at judgment); slew 48 pins; IR 2.23% VDD 2.70% VSS; DRC the 2 M5.S.2 markers alone; clocks routing levels goals record not ended at landing (waiting on audits)
slice_route_4,196015b,slice,route,20.3,0.0,2.2,0,0,,15288.5,rows one row inside the outline at the pin edge and the opposite edge; no shape outside the slice; flow timing at SS
slice_signoff_6,196015b,slice,signoff,23.4,,0.5,,0,,15288.5,whole run --record -j 4: SIGNOFF PASS (28 passed)
top_route_19,86b5462,top,route,-24.1,-143.9,6.2,0,0,122253,17954.7,west pins within the port station band; no delay cells at the record and result registers; tree aimed 15 ps above the budget; hold buffers 6.95%; flat: slice pins 335.2 to 339.1 ps; latest sink 643.5 ps
top_route_20,,top,route,,,,0,1321,,,19 without the tree stage's hold repairs and with slew repair on global routes (1276 buffers; 9987 hold cells); stopped after 9 passes with markers at the west corners
top_route_21,,top,route,,,,,,,,20 with the port stations' input lead at 10 ps: 22111 hold cells on global routes; stopped
top_route_22,,top,route,-14.0,-118.3,4.7,0,0,126555,18183.6,19 with 64 um deep west port stations and M7 straps over the slices' supply-pin lines; hold buffers 8.48%
top_route_23,,top,route,,,,,727,,,22 with the changes of 20 (1952 slew buffers); stopped after 20 passes with markers at (60 um 440 um)
top_route_24,8f869be,top,route,-8.1,-8.1,7.9,0,0,120297,17666.1,19 with the M7 straps of 22; hold buffers 6.45%
top_route_25,,top,route,-9.6,,4.6,0,0,,17956.6,24 with the north writeback stations aimed 35 and 10 ps earlier; hold buffers 7.76%; not kept
top_route_26,,top,route,-8.3,,-2.8,0,67,,,24 with 442 drivers of long nets over the slices upsized; 67 router markers at the west corner; not kept
top_final_10,86b5462,top,final,11.3,,-22.5,0,0,,,final stage on top_route_19: clock swaps slowed the east result tap's own subtree; hold -22.5 ps at SS
top_final_12,,top,final,13.6,0.0,2.5,0,0,,,taps' subtrees left alone and clock swaps guarded by hold: hold +2.5 ps SS +6.8 ps FF
top_final_13,a0f7192,top,final,26.2,0.0,7.9,0,0,120297,17666.1,final stage on top_route_24: 6443 SLVT swaps for setup; 166 clock cells slowed (8 taken back); flat setup +20.3 ps SS; flat hold -1.5 ps at FF on 2 dsp0 outputs; slice pins 321.4 to 324.6 ps; sign-off partial: slack met; drop 1.78% VDD 2.07% VSS; slew 58 pins
top_final_14,,top,final,22.0,0.0,9.3,0,0,,,13 with late registers' clock cells sped up (30 cells): flat hold -2.7 ps at FF on 8 dispatch outputs; taken out
top_signoff_10,2b2fc2f,top,signoff,32.8,,7.5,,12,120297,17666.1,whole run --record -j 6 on top_final_13 (2 h 16 min): SIGNOFF FAIL: 24 passed; failed routing (56 M7 spacing places at the narrow straps over slices 1 and 3) and drc (12 M7.AUX.3); open ir (VSS 2.07%) clocks (port skew 60.9 ps) electrical (slew 58 pins); slack met everywhere
handoff_1,5f66438,both,handoff,,,,,,,,make handoff check-handoff-sdc on slice_route_4 and top_final_13: views built; 12 standalone SDCs read alone on the routed levels with no unmatched object; merged GDS holds the slice 4 times as its own GDS
ci_clean_8,74b3038,both,ci,26.2,,12.1,,0,,,make -j2 ci from a clean clone with an empty HOME in 32 minutes: function checks; both levels through routing and the final stage with 0 router markers and a top DEF identical to top_final_13's; misses listed in signoff/pending (flat_timing clock_budget)
top_route_27,27ca36c,top,route,,,,0,0,,,floorplan with sink straps at 0.544 um only and a ground M5 piece 0.5 um from the west edge in the slice station bands; 0 router markers; sign-off --only ir on its final stage before lane moves: VSS 1.49% (was 2.07%) VDD 2.01% (14.1 mV at the east edge y 480.87)
top_final_17,,top,final,29.4,0.0,5.8,0,0,,,final stage with lane moves on top_route_27: 3 clock delay cells out (one shared by 16 north-west lanes) 2 in; 0 router markers; early traversal lanes held by 13 to 23 ps of input hold at FF
top_route_28,27ca36c,top,route,-63.3,,7.8,2,0,,,27 with a power M5 piece 2.3 um inside the east edge in the slice station bands; global route overflow 2 (M6) tightest (377.3 441.2) 126%; 0 router markers
top_final_18,ba33243,top,final,28.1,0.0,8.2,0,0,117074,17411.8,final stage with lane moves on top_route_28: 4 clock delay cells out 9 in; flat setup +16.7 ps SS; flat hold +2.2 ps FF +17.4 ps SS both modes; hold buffers 5.34%; SLVT 7.8%; slice pins 322.6 to 324.3 ps; latest sink 634.9 ps; unit skew 92.4 ps SS; port stations up to 70.7 ps SS from the mean; slew 25 pins in the flow's view
top_signoff_11,ba33243,top,signoff,24.0,,7.1,,0,117074,17411.8,whole run --record -j 6 on top_final_18 (2 h 16 min): SIGNOFF FAIL only from three stale pending rows (routing ir drc now pass: drop 1.86% VDD 1.41% VSS); open clocks (port skew 52.5 ps SS 44.2 TT 39.7 FF; clock slew 61.0 ps at TT on 7 pins) and electrical (slew 44 pins SS); slack met everywhere; lvs grid levels goals audits mutants pass
ci_clean_9,1cbc777,both,ci,28.1,,8.2,,0,,,make -j2 ci from a clean clone with an empty HOME in 29 minutes: function checks; both levels through routing and the final stage with lane moves with 0 router markers and a top DEF identical to top_final_18's; flat timing passes; the clock budget's working-target miss listed in signoff/pending (clock_budget)
slice_route_5,a02f404,slice,route,14.9,0.0,4.6,0,0,,,restore reads complete warps in turn (64 registers more); 0 router markers; flow timing at SS
slice_signoff_7,dec3378,slice,signoff,23.9,,3.7,,0,72790,15129.9,whole run --record -j 4 (58 minutes beside the top's layout runs): SIGNOFF PASS (28 passed) with the bench's fairness test
top_route_29,a02f404,top,route,-0.0,,9.1,0,34,,,new RTL (restore in turn and core reset flag held); tree aimed at the slice of slice_route_5; 34 router markers at the west traversal corners (x 40 um y 221 and 442 um); a first route in one make call with both levels aimed at the old slice's insertion left 94 and is not counted
top_final_19,,top,final,28.0,0.0,8.8,0,34,,,final stage on top_route_29 with slew splits (34 nets) and the markers' nets routed again: 34 markers left (160 and 1310 with every net of a cell within 0.5 and 3 um); slew misses in the flow's view 17 (55 without splits on the uncounted route); not kept
top_route_30,a65e885,top,route,2.9,,7.7,0,0,,,29 with 6 x 6 um placement keep-outs at the two west traversal corners; 0 router markers; global route tightest (377.3 441.2) 124%
top_final_20,a65e885,top,final,30.5,0.0,6.6,0,0,116468,17202.2,final stage on top_route_30: lane moves (8 clock delay cells out 2 in) and slew splits (3 nets); 0 router markers; flow slew misses 10; flat setup +14.9 ps SS hold +3.6 ps FF; hold buffers 4.33% top 4.47% slice; slice pins 319.1 to 322.0 ps; slice flop insertion 257.0 ps (budget 280); latest sink 601.7 ps; port stations up to 64.3 ps SS from the mean
top_signoff_12,a65e885,top,signoff,33.6,,6.5,,0,117074,17202,whole run --record -j 6 on top_final_20 (2 h 18 min): SIGNOFF OPEN hgs_top (27 passed); open clocks (port skew 45.5 ps SS 38.2 TT 37.7 FF; clock slew 60.2 ps at TT on 5 pins) and electrical (slew 44 pins SS; the flow's extraction reads these pins 1.2 to 1.6 times lower); drop 1.86% VDD 1.61% VSS; power 1340 mW; routing drc lvs pass
ci_clean_10,7355125,both,ci,30.5,,6.6,,0,,,make -j2 ci from a clean clone with an empty HOME in 32 minutes: function checks with the new tests; both levels through routing and the final stage with 0 router markers and a top DEF identical to top_final_20's; scan shift on the routed netlists after their bad copies fail; clock budget misses listed under clock_budget and port_register_offset
slice_route_6,b35b158,slice,route,24.8,0.0,5.6,0,0,,,slice_route_5's placement with one LVT BUFx16f at the clock root (17.5 ps at SS) and 10 ps of hold in hand at global route (5 ps left shift hold 2.4 ps short at FF); insertion 281.0 ps to flops 257.9 ps to register files in the slice's own view; hold buffers 5.10%
slice_signoff_8,b35b158,slice,signoff,30.9,,4.3,,0,72790,15240,whole run --record -j 4 (56 minutes beside the top's layout runs): SIGNOFF PASS (28 passed); a first start at 393fa06 stopped in the gate simulation on a net named as its driver
top_route_31,,top,route,,,,,39,,,slice of slice_route_6; M3 in the channels cut by 90% in global routing; 39 router markers at the east result corner (x 375 to 381 um y 442 um)
top_final_21,,top,final,,,,,44,,,final stage on top_route_31 with drivers of nets of 150 um and more grown (2000 resizes 210 buffers); 44 markers at the east result corner; not kept
top_route_32,74d6605,top,route,,,,0,0,,,31 with placement keep-outs at the east result corners too; 0 router markers
top_final_22,,top,final,29.6,0.0,5.8,0,0,,,final stage on top_route_32 with drivers of nets of 150 um and more grown: buffers after logic drivers of spine nets routed up to 122 um on M2; not kept
top_final_23,,top,final,,,,,,,,final stage on top_route_32 with double spacing on the 102 nets across a slice's band over 180 ps: some 2000 markers after 12 passes; stopped
top_final_24,74d6605,top,final,31.1,0.0,5.8,0,0,124772,18174.1,final stage on top_route_32 with drivers grown on nets across a band only (633 resizes 5 buffers); 0 router markers; flat setup +23.7 ps SS hold +3.2 ps FF; slice flops 274.9 to 275.5 ps register files 252.2 to 252.8 ps (budget 280 250); latest sink 624.0 ps; port stations up to 54.4 ps SS 56.1 FF; hold buffers 7.72% (over 7%); SLVT 14.7%; flow slew misses 25
top_final_25,,top,final,-6.7,,5.8,0,22,,,final stage on top_route_32 as 24 with the flow's slew and load repair: 22 markers and setup -6.7 ps; not kept
top_route_33,74d6605,top,route,,,,0,0,,,make final-top at 74d6605 from placement: its final stage gave a DEF identical to top_final_24
top_signoff_13,74d6605,top,signoff,29.3,,5.8,,0,58185,18174.1,whole run --record -j 6 on top_final_24 (2 h 36 min): SIGNOFF OPEN hgs_top (27 passed); slack met everywhere; drop 1.86% VDD 1.67% VSS; power 1346 mW; lvs pass; open electrical (slew 42 pins SS 27 TT 23 FF worst 499.8 ps) and clocks (port skew 48.1 ps SS 44.8 TT 40.9 FF; clock slew at TT met); routing drc ir power gatesim mutants pass
ci_clean_11,f6d4478,both,ci,31.1,,5.8,,0,,,make -j2 ci from a clean clone with an empty HOME in 57 minutes beside the top's sign-off: function checks; both levels through routing and the final stage with DEFs identical to slice_route_6's and top_final_24's; own checks with per-target keys; top_hold_buffers and port_register_offset listed
top_final_26,,top,final,16.0,0.0,5.8,0,0,,,final stage on top_route_32 with spine nets of 100 um and more buffered midway (25) and hold cells with room taken out everywhere (9105): 0 router markers; probe slew 28 pins at SS worst 395.2 ps; hold buffers 4.88%; not kept
top_final_27,,top,final,15.9,0.0,5.8,0,35,,,as 26 with late lanes judged by their hold outside the lanes (north-west writeback lanes' shared delay cell out): 35 router markers at the outer corners of the traversal and east port station columns; not kept
top_final_28,cc2b9e2,top,final,19.7,0.0,5.8,0,0,118817,17824.3,as 27 with no hold cell taken within 20 um of those corners (5980 out): 0 router markers; hold buffers 5.89%; probe slew 20/11/11 pins SS/TT/FF worst 396.8 ps; probe port skew 51.6/46.7/43.8 ps; not kept
top_final_29,,top,final,15.9,0.0,5.8,0,0,,,as 28 at 30 um from the corners (4859 out): 0 router markers; not kept
top_final_30,3beae32,top,final,12.1,0.0,5.8,0,0,118961,17833.4,make final-top: as 28 with a lane's inside taken as every register below its delay cell (north-west and north-east writeback lanes' shared cells out; 5841 hold cells out); 0 router markers; flat setup +23.1 ps SS hold +5.6 ps FF; hold buffers 5.93%; SLVT 13.1%; port stations up to 54.5 ps SS 56.0 FF; probe slew 36/20/17 pins worst 413.1 ps; probe port skew 34.0/33.5/35.8 ps
ci_clean_12,9d6bdcd,both,ci,12.1,,5.8,,0,,,make -j2 ci from a clean clone with an empty HOME in 48 minutes beside the top's sign-off: function checks; both levels through routing and the final stage with DEFs identical to slice_route_6's and top_final_30's; own checks; port_register_offset listed; a first start stopped in the top's mutant check on the sign-off command's own error (a proof's log not found) and was run again
top_signoff_14,9d6bdcd,top,signoff,32.4,,5.8,,0,58185,17833.4,whole run --record -j 6 on top_final_30 (2 h 20 min): SIGNOFF OPEN hgs_top (27 passed); slack met everywhere; drop 1.86% VDD 1.67% VSS; power 1345 mW; lvs pass; open electrical (slew 36 pins SS 20 TT 17 FF worst 413.1 ps) and clocks (port skew 40.4 ps SS at an early traversal lane; 34.7 TT and 33.4 FF met); routing drc ir power gatesim mutants pass
