# laypnr: opens, dead ends and rings by metal alone, which the router's count of rule
# violations leaves out. The router can leave a ring of wire on a clock leaf net in M1
# (three on the slice with the denser M5 straps): finish_route opens them and mends the
# markers that this leaves.
if {[check_wiring]} {
  set markers [finish_route]
  if {$markers} {
    error "routing: finish_route leaves $markers markers"
  }
}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  error "routing: check_wiring finds $wiring_faults faults"
}
