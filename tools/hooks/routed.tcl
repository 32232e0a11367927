# laypnr: opens, dead ends and rings by metal alone, which the router's count of rule
# violations leaves out. The router can leave a ring of wire on a clock leaf net in M1
# (three on the slice with the denser M5 straps): finish_route opens them and mends the
# markers that this leaves.
# A stage that sets ::router_violations to the router's own count gets finish_route on those
# markers too, and the count that remains back in ::router_violations; the stage then judges it.
# At the top, after the repair of its last east-edge markers, the router's last iteration left
# 13 markers that finish_route mended (a trial on the routed design of run top_route_2).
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
