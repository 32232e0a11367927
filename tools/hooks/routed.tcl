# laypnr: opens, dead ends and rings by metal alone, which the router's count of rule
# violations leaves out
set wiring_faults [check_wiring]
if {$wiring_faults} {
  error "routing: check_wiring finds $wiring_faults faults"
}
