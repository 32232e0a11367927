# Parasitics of an unrouted top stage, estimated from its global routes as the top's own
# clock tree reports take them, written as SPEF for flat timing
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
routing_layers
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(OUT)
