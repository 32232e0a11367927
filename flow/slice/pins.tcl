# Pins
#
# Every pin is on the south edge, which faces the spine, in the order of the data flow
# from west to east: traversal, then reset, configuration, events and scan, dispatch,
# results and writeback. The clock pin is at the middle of the edge. Pins alternate
# between M3 and M5 along one even spacing and sit on their layer's tracks; an M5 pin
# never lands under an M5 supply strap.

set groups {
  trv_valid trv_rec trv_ready
  rst_n cfg_valid cfg_enable cfg_flush_cycles cfg_res_credits ev_rec_in ev_rec_out
  ev_wb_warp ev_err_extra ev_err_busy scan_en scan_in scan_out
  dsp_valid dsp_first dsp_rec dsp_credit dsp_up dsp_peer_up
  res_valid res_thread res_data res_credit res_up res_peer_up
  wb_valid wb_warp wb_beat wb_data wb_credit wb_up wb_peer_up
}
set clock core_clk

set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$port getName]]
  if {$name eq $clock} {
    continue
  }
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - bit
  set rank [lsearch -exact $groups $bus]
  if {$rank < 0} {
    error "pins: port $name is in no group"
  }
  lappend ports [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ports [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ports]] { lindex $item 2 }]

# M5 supply straps at the south edge, from the grid just built.
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        lappend blocked [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
proc free_of {x blocked} {
  foreach span $blocked {
    if {$x > [lindex $span 0] - 0.06 && $x < [lindex $span 1] + 0.06} {
      return 0
    }
  }
  return 1
}

# Slots along the edge, on the tracks of M3 (0.036 um from 0.009) and M5 (0.048 um from
# 0.012), keeping 1 um clear at the corners and 0.6 um on each side of the clock.
set middle [expr {$width / 2}]
set margin 1.0
set count [llength $ports]
set step [expr {($width - 2 * $margin - 1.2) / $count}]
set taken {}
set x $margin
set index 0
foreach name $ports {
  if {abs($x - $middle) < 0.6} {
    set x [expr {$x + 1.2}]
  }
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set pitch [expr {$layer eq "M5" ? 0.048 : 0.036}]
  set offset [expr {$layer eq "M5" ? 0.012 : 0.009}]
  set track [expr {round(($x - $offset) / $pitch)}]
  while {[dict exists $taken $layer,$track] || ($layer eq "M5" && ![free_of [expr {$offset + $track * $pitch}] $blocked])} {
    incr track
  }
  dict set taken $layer,$track 1
  place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] 0] -force_to_die_boundary
  set x [expr {$x + $step}]
  incr index
}
set track [expr {round(($middle - 0.009) / 0.036)}]
place_pin -pin_name $clock -layer M3 -location [list [expr {0.009 + $track * 0.036}] 0] -force_to_die_boundary
puts "pins: $count signal pins at a spacing of [format %.3f $step] um, $clock at [format %.3f [expr {0.009 + $track * 0.036}]] um"
