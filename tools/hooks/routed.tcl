# laypnr: opens, dead ends and rings by metal alone, which the router's count of rule
# violations leaves out. The router can leave a ring of wire on a clock leaf net in M1
# (three on the slice with the denser M5 straps): finish_route opens them and mends the
# markers that this leaves.
# A stage that sets ::router_violations to the router's own count gets finish_route on those
# markers too, and the count that remains back in ::router_violations; the stage then judges it.
# Its count leaves out a pin that overlaps a supply strap: at the top it returned 0 where eight
# lengthened pins lay on a strap (run top_route_4), and only the extraction's connection check
# that follows in the stage found them.
set router_markers [expr {[info exists ::router_violations] ? $::router_violations : 0}]
if {$router_markers || [check_wiring]} {
  set markers [finish_route]
  if {[info exists ::router_violations]} {
    set ::router_violations $markers
  } elseif {$markers} {
    error "routing: finish_route leaves $markers markers"
  }
}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  error "routing: check_wiring finds $wiring_faults faults"
}
