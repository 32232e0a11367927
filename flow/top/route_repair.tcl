# Repair of the router's last markers on the routed top, in the routing stage's session.
#
# Cause (run top_route_2): the ports at the east edge stand on M4 and M6 tracks, and an M6 pin
# at the kit's least area is 70 nm long, room for one V5 at the die edge. Where three M6 pins on
# neighbouring tracks, with an M4 pin between two of them, were all reached from M5, their vias
# broke cut and end-of-line spacing, and the router could not mend them in its windows (five
# places, 31 markers). Lengthening every M6 edge pin in the floorplan instead moved the whole
# placement, and that route converged far slower (3,012 markers after ten iterations, at the
# traversal region corners), so the repair touches only the nets in the markers:
#
# - an M6 pin of such a net at the east or west die edge is lengthened inward to
#   REPAIR_PIN_LENGTH_UM, so that it spans six M5 tracks and its via can move along it;
# - the net's wires are removed and routed again on the global route's guides, around the
#   rest of the routed design.
#
# Sets ::router_violations to the count that the second detailed route reports.
set repair_pin_length [dbu 0.3]
set block [ord::get_db_block]
set die [$block getDieArea]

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
set repair_nets [lsort -unique $repair_nets]
if {![llength $repair_nets]} {
  error "route repair: the router's report names no net"
}

set lengthened 0
foreach name $repair_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route repair: no net $name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M6"} {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[$box xMax] == [$die xMax]} {
          set x0 [expr {[$die xMax] - $repair_pin_length}]
          set x1 [$die xMax]
        } elseif {[$box xMin] == [$die xMin]} {
          set x0 [$die xMin]
          set x1 [expr {[$die xMin] + $repair_pin_length}]
        } else {
          continue
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr lengthened
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [llength $repair_nets] nets routed again, $lengthened M6 edge pins lengthened"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [file join $reports drc_repair.rpt] -verbose 1
set report [open [file join $reports drc_repair.rpt]]
set ::router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route repair: $::router_violations markers after the second detailed route"
