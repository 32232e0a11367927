# Top routing: global route and repair on it, fill, detailed route, extraction, routed timing
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# global route
# Vertical wires in the channels between the slices keep off M3 as far as the router can: M3
# there costs 36 ohm/um against 19 on M5 and 12.5 on M7, and nets across a band of 175 um on M3
# missed the slew limit at sign-off by up to 197 ps (run top_signoff_12).
routing_layers
foreach channel [slice_channels] {
  foreach {layer share} $::env(CHANNEL_LAYER_ADJUSTMENTS) {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $share
  }
}
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > [file join $reports global_route.txt]
report_worst_slack -min -digits 1 >> [file join $reports global_route.txt]
report_tns -digits 1 >> [file join $reports global_route.txt]

# repair on the global routes, both modes for hold
global_route -start_incremental
repair_timing -setup
repair_hold
off_slices
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> [file join $reports global_route.txt]
report_worst_slack -min -digits 1 >> [file join $reports global_route.txt]

# The H-tree's nets are routed in detail under the rule clock_spaced, which the router keeps;
# the global routes and the repairs on them keep clock_double, under which the tree was built
# and balanced (see flow/top/cts.tcl).
set respaced 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double"} {
    assign_ndr -ndr clock_spaced -net [$net getName]
    incr respaced
  }
}
puts "clock nets given the rule clock_spaced: $respaced"

# fill, each threshold voltage with its own
set fill {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect

# detailed route; M1 serves only to reach the cells' pins, and M8 and M9 carry the grid
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT_S)] ? [list -droute_time_limit $::env(ROUTE_TIME_LIMIT_S)] : {}}]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [file join $reports drc.rpt] -verbose 1 {*}$route_limit

set drc [open [file join $reports drc.rpt]]
set ::router_violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set first_violations $::router_violations

# The hook mends what markers it can, and sets ::router_violations to the count that remains.
# Its wiring check stops the stage on what it finds; that waits until the routed design is saved.
set wiring_fault [catch {hook routed} wiring_message]
set violations $::router_violations
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
set figures [open [file join $reports route.txt] w]
puts $figures "router_violations $violations"
puts $figures "router_violations_before_mending $first_violations"
puts $figures "antenna_violations $antennas"
close $figures

# The database and DEF are written before extraction, which drops the router's patches.
save_stage
write_verilog [file rootname $::env(OUT)].v

# Extracted parasitics; the kit has one set of rules for every corner. A route with markers
# left is extracted over them, so that its clock, timing and sign-off can be read; the stage
# then ends normally, and scripts/check_route.py fails on the counts of route.txt unless
# signoff/pending lists the miss. Without markers, a connection fault stops the extraction.
set faults [expr {$violations || $antennas || $wiring_fault ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules] {*}$faults
write_spef [file rootname $::env(OUT)].spef
report_design_area
if {$wiring_fault} {
  error $wiring_message
}
