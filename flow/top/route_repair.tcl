# Repair of the router's last markers on the routed top, in the routing stage's session.
#
# The nets that the router's report names lose their wires and are routed again on the global
# route's guides, around the rest of the routed design; the hook's finish_route then works on
# what is left. Sets ::router_violations to the count that the second detailed route reports.
#
# What this was written for (run top_route_2): 31 markers in five places at the east edge,
# where M6 pins stood under the end of an M6 supply strap and could be reached only by a via in
# the 70 nm between the strap's end and the die edge. Re-routing those nets alone left the same
# markers, and lengthening their pins ran them into the strap (run top_route_4, stopped by the
# extraction's connection check). The cause is fixed in the floorplan, which now keeps pins off
# the tracks under a strap; this stage stays for markers of other kinds.
set block [ord::get_db_block]
set report [open [file join $reports drc.rpt]]
set markers [read $report]
close $report
set repair_nets {}
foreach {line sources} [regexp -all -inline -line {srcs: (.*)$} $markers] {
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend repair_nets [string range $source 4 end]
    }
  }
}
set repair_nets [lsort -unique [lsearch -all -inline -not -exact $repair_nets VDD]]
set repair_nets [lsearch -all -inline -not -exact $repair_nets VSS]
if {![llength $repair_nets]} {
  error "route repair: the router's report names no signal net"
}
foreach name $repair_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route repair: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [llength $repair_nets] nets routed again"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [file join $reports drc_repair.rpt] -verbose 1
set report [open [file join $reports drc_repair.rpt]]
set ::router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route repair: $::router_violations markers after the second detailed route"
