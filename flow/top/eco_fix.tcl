# Repairs of the routed top, sourced by flow/top/eco.tcl. The fixes (ECO_FIXES: grid, clock,
# setup, slew) keep every signal wire where the router put it: cells change only to their twins of
# another threshold voltage (or, for hold cells, to the buffer of the same width), whose outlines
# and pins are the same, and the grid's M8 and M9, which carry no signal, are drawn anew. The
# repairs further down (ECO_REPAIRS: port lane moves, splits, midpoint buffers, hold cells taken
# out) add or remove cells, and eco.tcl routes the nets that they change again.
#
# Why here: every change that was made before routing instead (the valid inputs' port buffers at
# their pins, a denser grid at the floorplan, other clock aims, less hold padding) moved the
# placement, and the west traversal corner then jammed the detailed route (runs top_route_15 to
# top_route_18, 4,000 to 12,000 markers where the layout of top_route_14 routes clean).

# the cell of another threshold voltage with the same outline, or ""
proc vt_twin {master vt} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old] || $old eq $vt} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem$vt]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return $twin
}

proc swap_cell {inst master} {
  set cell [get_cells [$inst getName]]
  set kept [$inst isDoNotTouch]
  if {$kept} {
    unset_dont_touch $cell
  }
  $inst swapMaster $master
  if {$kept} {
    set_dont_touch $cell
  }
}

proc sequential_or_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# worst slack in ps
proc worst {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e12}
}

# Hold as the flow's repair sees it: the core inputs at their least delay of 30 ps less the
# margin (flow/top/common.tcl, repair_hold).
proc shift_inputs {on} {
  set core_inputs [get_ports {trv?_valid* trv?_rec* dsp?_credit dsp?_peer_up res?_valid* res?_thread* res?_data* \
    res?_peer_up wb?_credit wb?_peer_up}]
  set_input_delay {*}$::core -min [expr {$on ? 30 - $::env(INPUT_HOLD_MARGIN_PS) : 30}] $core_inputs
}

# Cells on the paths that miss setup by less than the margin (ps) take their SLVT twin; a swap
# that leaves any hold end under HOLD_KEEP_PS, with the shift mode's inputs, is taken back.
proc setup_vt_swaps {margin} {
  set block [ord::get_db_block]
  set swapped 0
  set undone 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        # a clock gate whose enable is the end takes its twin too: the SLVT gate's enable setup is shorter
        set gate_end [expr {$inst ne "NULL" && [get_full_name $pin] eq [get_full_name [$path_end pin]] &&
          [string match ICG* [[$inst getMaster] getName]]}]
        if {$inst eq "NULL" || [dict exists $changed [$inst getName]] || ([sequential_or_block $inst] && !$gate_end) ||
            [regexp {^(clock_|clkbuf)} [$inst getName]]} {
          continue
        }
        set twin [vt_twin [$inst getMaster] SL]
        if {$twin ne ""} {
          dict set changed [$inst getName] [list $inst [$inst getMaster]]
          swap_cell $inst $twin
        }
      }
    }
    if {![dict size $changed]} {
      break
    }
    incr swapped [dict size $changed]
    incr undone [hold_guard $changed]
  }
  return [list $swapped $undone]
}

# Takes back the swaps of $changed (name -> inst, old master) that lie on a path whose hold slack,
# with the shift mode's inputs, fell under HOLD_KEEP_PS; returns how many.
proc hold_guard {changed} {
  set block [ord::get_db_block]
  set keep $::env(HOLD_KEEP_PS)
  shift_inputs 1
  set undone 0
  for {set round 0} {$round < 4} {incr round} {
    set back 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $keep -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $changed $name]} {
          lassign [dict get $changed $name] inst master
          if {[$inst getMaster] ne $master} {
            swap_cell $inst $master
            incr back
          }
        }
      }
    }
    incr undone $back
    if {!$back} {
      break
    }
  }
  shift_inputs 0
  return $undone
}

# Port skew: sign-off holds each port register within the limit of the port registers' mean clock
# arrival. A port station register that comes earlier than the port station registers' mean less
# the limit plus the margin
# takes, one cell at a time from its register up towards its tap, the regular-Vt twins of the
# clock cells on its path (delay cells, its clock gate's subtree), each a few ps slower at SS,
# until it arrives within that bound. The traversal and result stations are clocked early on
# purpose, for hold at their inputs, so no more is slowed than the bound asks.
# The cells of a register's own lane: its clock gate's subtree, and the delay cells that feed that
# gate alone. Cells above them are shared with lanes that are on time, and with the register whose
# arrival the port budgets count from: slowed, they moved the traversal stations' hold at FF in
# the shift mode to -3.4 ps (run top_final_8).
proc clock_path_cells {pin_name {own_lane 1}} {
  set block [ord::get_db_block]
  set cells {}
  set pin [get_pins $pin_name]
  set past_gate 0
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set cell [$inst getName]
    if {[regexp {^clock_(tap|bar|trunk|leg)_} $cell]} {
      break
    }
    if {$own_lane && $past_gate && !([string match clock_delay_* $cell] &&
        [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 1)} {
      break
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set past_gate 1
    }
    lappend cells $inst
    set pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction==input"]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $cell/CLK]
      if {$pin eq ""} {
        break
      }
    }
  }
  return $cells
}

proc port_clock_aims {limit margin} {
  set arrival {}
  foreach pin [get_pins -quiet {u_*_port_station.*/CLK}] {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set bound [expr {$mean - $limit + $margin}]
  set early {}
  dict for {name time} $arrival {
    if {$time < $bound} {
      lappend early [list $name $time]
    }
  }
  set slowed 0
  set changed {}
  foreach entry [lsort -real -index 1 $early] {
    set name [lindex $entry 0]
    foreach inst [clock_path_cells $name] {
      if {[get_property [get_pins $name] arrival_max_rise] >= $bound} {
        break
      }
      # the tap's own subtree feeds every lane of the tap
      if {![regexp {^(clock_delay_|clkbuf)} [$inst getName]] || [regexp {^clkbuf_.*_clock_tap_} [$inst getName]]} {
        continue
      }
      set twin [vt_twin [$inst getMaster] R]
      if {$twin ne ""} {
        dict set changed [$inst getName] [list $inst [$inst getMaster]]
        swap_cell $inst $twin
        incr slowed
      }
    }
  }

  set undone [clock_hold_guard $changed]
  set early_left 0
  foreach entry $early {
    if {[get_property [get_pins [lindex $entry 0]] arrival_max_rise] < $bound} {
      incr early_left
    }
  }
  return [list [format %.1f $mean] [llength $early] $slowed $undone $early_left]
}

# A slowed clock cell delays the capture of every register below it, so hold at their data pins
# falls. Swaps on the clock path of a register whose hold slack, with the repair's view of the
# core inputs, fell under HOLD_KEEP_PS are taken back; returns how many.
proc clock_hold_guard {changed} {
  set keep $::env(HOLD_KEEP_PS)
  shift_inputs 1
  set undone 0
  for {set round 0} {$round < 4} {incr round} {
    set back 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $keep -sort_by_slack] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [$path_end pin]]]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      foreach inst [clock_path_cells [get_full_name $clock_pin] 0] {
        set name [$inst getName]
        if {[dict exists $changed $name]} {
          lassign [dict get $changed $name] cell master
          if {[$cell getMaster] ne $master} {
            swap_cell $cell $master
            incr back
          }
        }
      }
    }
    incr undone $back
    if {!$back} {
      break
    }
  }
  shift_inputs 0
  return $undone
}

# Slew: each driver of a pin over the slew limit in the named report takes its SLVT twin, and a
# hold cell there the buffer of its width where hold allows it.
proc slew_swaps {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set section [lindex [regexp -inline {max slew(.*?)(max capacitance|max fanout|$)} $text] 1]
  set drivers {}
  foreach line [split $section \n] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $pin] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set changed {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(clock_|clkbuf)} $name]} {
      continue
    }
    set master [$inst getMaster]
    set new ""
    if {[regexp {^hold\d+$} $name] && [regexp {^HB([234])xp67_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set new [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$vt]
      if {$new ne "NULL" && [$new getWidth] != [$master getWidth]} {
        set new ""
      }
    }
    if {$new eq "" || $new eq "NULL"} {
      set new [vt_twin $master SL]
    }
    if {$new ne ""} {
      dict set changed $name [list $inst $master]
      swap_cell $inst $new
    }
  }
  set undone [hold_guard $changed]
  # a hold cell that had to go back keeps at least its SLVT twin, if hold allows that
  set again {}
  dict for {name entry} $changed {
    lassign $entry inst master
    if {[$inst getMaster] eq $master} {
      set twin [vt_twin $master SL]
      if {$twin ne ""} {
        dict set again $name $entry
        swap_cell $inst $twin
      }
    }
  }
  set undone_again [hold_guard $again]
  return [list [dict size $changed] $undone [dict size $again] $undone_again]
}

# M8 and M9 anew, at the widths, pitches and offsets of UPPER_STRAPS (per layer: width, pitch per
# net, centre of the first power strap from the core's corner; ground half a pitch on), with the
# vias of the old grid's crossings at every new crossing of one net; then the bump feed points.
proc upper_grid {bumps_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set straps $::env(UPPER_STRAPS)
  set templates {}
  set m7 {}
  set extent {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set low [[$via getBottomLayer] getName]
          if {$low in {M7 M8}} {
            dict set templates $low $via
            odb::dbSBox_destroy $box
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M7"} {
          dict lappend m7 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer in {M8 M9}} {
          dict set extent $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict set shape $layer [$box getWireShapeType]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  foreach needed {M7 M8} {
    if {![dict exists $templates $needed]} {
      error "upper_grid: no via of the old grid above $needed to copy"
    }
  }
  set layers {}
  foreach name {M8 M9} {
    dict set layers $name [[[ord::get_db] getTech] findLayer $name]
  }
  # new straps: M8 horizontal across the old M8's x span, M9 vertical over the old M9's y span
  set m8 {VDD {} VSS {}}
  set m9 {VDD {} VSS {}}
  lassign [dict get $straps M8] width pitch offset
  set half [dbu [expr {$width / 2.0}]]
  lassign [dict get $extent M8] x0 - x1 -
  foreach {net_name shift} [list VDD 0 VSS [expr {$pitch / 2.0}]] {
    for {set centre [expr {[$core yMin] + [dbu [expr {$offset + $shift}]]}]} {$centre + $half <= [$core yMax]} \
        {incr centre [dbu $pitch]} {
      dict lappend m8 $net_name [list $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
    }
  }
  set m8_top [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $m8]] {lindex $box 3}]]
  set m8_bottom [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $m8]] {lindex $box 1}]]
  lassign [dict get $straps M9] width pitch offset
  set half [dbu [expr {$width / 2.0}]]
  foreach {net_name shift} [list VDD 0 VSS [expr {$pitch / 2.0}]] {
    for {set centre [expr {[$core xMin] + [dbu [expr {$offset + $shift}]]}]} {$centre + $half <= [$core xMax]} \
        {incr centre [dbu $pitch]} {
      if {$centre - $half < [$core xMin]} {
        continue
      }
      dict lappend m9 $net_name [list [expr {$centre - $half}] $m8_bottom [expr {$centre + $half}] $m8_top]
    }
  }
  set counts {}
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach box [dict get $m8 $net_name] {
      odb::dbSBox_create $swire [dict get $layers M8] {*}$box [dict get $shape M8]
    }
    foreach box [dict get $m9 $net_name] {
      odb::dbSBox_create $swire [dict get $layers M9] {*}$box [dict get $shape M9]
    }
    set v7 0
    foreach a [dict get $m7 $net_name] {
      foreach b [dict get $m8 $net_name] {
        # the via's outline is the crossing: the M8 strap's height must lie within the M7 strap
        if {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2] && [lindex $b 1] >= [lindex $a 1] && [lindex $b 3] <= [lindex $a 3]} {
          odb::dbSBox_create $swire [dict get $templates M7] [expr {([lindex $a 0] + [lindex $a 2]) / 2}] \
            [expr {([lindex $b 1] + [lindex $b 3]) / 2}] STRIPE
          incr v7
        }
      }
    }
    set v8 0
    foreach a [dict get $m9 $net_name] {
      foreach b [dict get $m8 $net_name] {
        odb::dbSBox_create $swire [dict get $templates M8] [expr {([lindex $a 0] + [lindex $a 2]) / 2}] \
          [expr {([lindex $b 1] + [lindex $b 3]) / 2}] STRIPE
        incr v8
      }
    }
    dict set counts $net_name [list m8 [llength [dict get $m8 $net_name]] m9 [llength [dict get $m9 $net_name]] v7 $v7 v8 $v8]
  }
  # the supply pins on M8 at the die's east and west edges follow the new straps' ends
  set pins 0
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M8"} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
    set bpin [lindex [[lindex [[$block findNet $net_name] getBTerms] 0] getBPins] 0]
    set die [$block getDieArea]
    set reach [dbu 0.04]
    foreach box [dict get $m8 $net_name] {
      lassign $box x0 y0 x1 y1
      foreach {a b} [list [$die xMin] [expr {[$die xMin] + $reach}] [expr {[$die xMax] - $reach}] [$die xMax]] {
        if {$a < $x0 || $b > $x1} {
          continue
        }
        odb::dbBox_create $bpin [dict get $layers M8] $a $y0 $b $y1
        incr pins
      }
    }
  }
  dict set counts pins $pins
  upper_bumps $bumps_file $m9
  return $counts
}

# Bump feed points: each rail's 16 um pads on a 40 um grid inside the core, the ground grid half a
# pitch on both ways, the first power pad centred 20 um in from the core's corner on an M9 strap.
# A pad feeds each strap of its rail that it covers, at five points along it, inside the pad.
proc upper_bumps {file m9} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [dbu 40.0]
  set size [dbu 16.0]
  set inset [dbu 0.5]
  set out [open $file w]
  puts $out "# bump feed points of hgs_top, generated by flow/top/eco_fix.tcl from the final grid"
  puts $out {[power]}
  foreach {net_name shift} [list VDD 0 VSS [expr {$pitch / 2}]] {
    set points {}
    set centres [lmap box [dict get $m9 $net_name] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
    for {set x [expr {[$core xMin] + [dbu 20.0] + $shift}]} {$x + $size / 2 <= [$core xMax]} {incr x $pitch} {
      if {[lsearch -exact $centres $x] < 0} {
        error "upper_bumps: no $net_name M9 strap centred under the pad at [um $x] um"
      }
      for {set y [expr {[$core yMin] + $size + $shift}]} {$y + $size < [$core yMax]} {incr y $pitch} {
        foreach centre $centres {
          if {abs($centre - $x) > $size / 2 + [dbu 1.0]} {
            continue
          }
          set feed [expr {min(max($centre, $x - $size / 2 + $inset), $x + $size / 2 - $inset)}]
          foreach step {-0.5 -0.25 0.0 0.25 0.5} {
            lappend points [format {  ["M9", %.3f, %.3f]} [um $feed] [expr {[um $y] + $step * 15.0}]]
          }
        }
      }
    }
    puts $out "sources.$net_name = \["
    puts $out [join $points ",\n"]
    puts $out "\]"
  }
  close $out
}

# Hold cells that the layout no longer needs: the repairs behind the clock tree and on the global
# routes pad ends against the wires still to come, and on the routed layout's own extraction many
# padded ends meet hold far above the margin (the traversal port stations' data pins met hold by
# 36 ps at FF on average and by 10.4 ps at the least, sign-off's slack of run top_signoff_13,
# with 6,884 hold cells ahead of them). A hold cell goes where its output meets hold by more than
# HOLD_KEEP_PS plus twice the cell's own delay at FF plus 5 ps, with the shift mode's inputs, so
# that two such cells taken off one path still leave HOLD_KEEP_PS and the slow corner, where the
# cell is slower and hold is wider, keeps as much. Each round takes at most one cell of a chain of
# hold cells in series and times again; up to $count cells at or east of west_x um go in all.
# Cells within corner_um of the outer corners of the port station columns stay (the traversal
# stations' in the west, the result and dispatch stations' in the east, where the columns meet the
# slice stations' bands): the wires turn there into those bands, and the route of the joined nets
# left 35 router markers at those corners when their cells went too (run top_final_27). Returns
# the count, the nets that join across the cells, to be routed again, and the worst hold slack
# after, with the shift mode's inputs.
proc hold_chain_tail {inst} {
  set seen {}
  while {1} {
    dict set seen [$inst getName] 1
    set next ""
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^hold\d+$} [$load getName]] && ![dict exists $seen [$load getName]]} {
          set next $load
          break
        }
      }
    }
    if {$next eq ""} {
      return [$inst getName]
    }
    set inst $next
  }
}

# The outer corners of the west column of traversal port stations and of the east column of
# result and dispatch port stations, where the columns meet the slice stations' bands above and
# below the spine, as {x0 x1 y} in dbu: the column's width, at its lower and its upper edge
proc port_station_corners {} {
  set block [ord::get_db_block]
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set columns {}
  foreach region [$block getRegions] {
    if {![regexp {^(trv|res|dsp)\d_port$} [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      set side [expr {[$box xMax] < $centre ? "west" : "east"}]
      set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $columns $side]} {
        lassign [dict get $columns $side] x0 y0 x1 y1
        set now [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      dict set columns $side $now
    }
  }
  set corners {}
  dict for {side box} $columns {
    lassign $box x0 y0 x1 y1
    lappend corners [list $x0 $x1 $y0] [list $x0 $x1 $y1]
  }
  return $corners
}

proc hold_unbuffer {count west_x corner_um} {
  set block [ord::get_db_block]
  set keep $::env(HOLD_KEEP_PS)
  set corners [port_station_corners]
  set reach [dbu $corner_um]
  shift_inputs 1
  set removed 0
  set joined {}
  for {set round 0} {$round < 4 && $removed < $count} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![regexp {^hold\d+$} [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[um $x] < $west_x} {
        continue
      }
      set near 0
      foreach corner $corners {
        lassign $corner x0 x1 cy
        if {$x >= $x0 - $reach && $x <= $x1 + $reach && abs($y - $cy) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      set name [$inst getName]
      set out [get_pins $name/Y]
      set slack [get_property $out slack_min]
      set delay [expr {abs([get_property $out arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise])}]
      if {$slack >= $keep + 2 * $delay + 5} {
        lappend candidates [list $name $slack $inst]
      }
    }
    set chains {}
    set chosen {}
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      if {$removed + [llength $chosen] >= $count} {
        break
      }
      lassign $entry name slack inst
      set tail [hold_chain_tail $inst]
      if {[dict exists $chains $tail]} {
        continue
      }
      dict set chains $tail 1
      lappend chosen $name
      foreach pin {A Y} {
        dict set joined [[[$inst findITerm $pin] getNet] getName] 1
      }
    }
    puts "hold_unbuffer: round $round, [llength $candidates] cells with room, [llength $chosen] taken out"
    if {![llength $chosen]} {
      break
    }
    # remove_buffers with no instances would take out every buffer of the design; it keeps the
    # cells between a port and a register, which are not counted
    remove_buffers [get_cells $chosen]
    foreach name $chosen {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
  }
  set nets {}
  foreach net [dict keys $joined] {
    if {[$block findNet $net] ne "NULL"} {
      lappend nets $net
    }
  }
  set worst [worst min]
  shift_inputs 0
  return [list $removed $nets $worst]
}

# Spine nets that run 100 um and more between stations in the flow's extraction of the routed
# layout: the route put some of them up to 122 um on M2 near slice 3's dispatch station, behind
# the buffer that repair had put at one end, and sign-off read up to 499.8 ps of slew at their
# ends (run top_signoff_13). For each input over the slew limit in the named report whose net
# crosses no slice's band and whose driver stands at least min_span um from it, a buffer goes
# at the midpoint between them, and drives the loads beyond it. Nets across a band are left to
# long_net_repair and slew_splits. Returns the counts of buffers added and of pins skipped.
proc midpoint_buffers {report min_span cell_name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell_name]
  set bands [slice_bands]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set section [lindex [regexp -inline {max slew(.*?)(max capacitance|max fanout|$)} $text] 1]
  set added 0
  set skipped 0
  set nets {}
  foreach line [split $section \n] {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      incr skipped
      continue
    }
    set load [$inst findITerm $pin_name]
    set net [$load getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]] || \
      [llength [$net getBTerms]] || [across_bands $net $bands]} {
      incr skipped
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      incr skipped
      continue
    }
    lassign [box_middle [[$driver getInst] getBBox]] driver_x driver_y
    lassign [box_middle [$inst getBBox]] load_x load_y
    set span [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$span < [dbu $min_span]} {
      incr skipped
      continue
    }
    set mid_x [expr {($driver_x + $load_x) / 2}]
    set mid_y [expr {($driver_y + $load_y) / 2}]
    set name slew_mid_$added
    set buffer [odb::dbInst_create $block $cell $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    # the loads on the far side of the midpoint
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
        continue
      }
      lassign [box_middle [[$iterm getInst] getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $span / 2} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    $buffer setLocation [expr {$mid_x - [$cell getWidth] / 2}] $mid_y
    $buffer setPlacementStatus PLACED
    dict set nets [$net getName] 1
    incr added
  }
  global_connect
  return [list $added $skipped]
}

proc box_middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port skew by lanes, on the routed database: sign-off holds every port register within
# PORT_SKEW_LIMIT_PS of the port registers' mean clock arrival at each corner, and the routed tree
# left the north writeback lanes 40 to 58 ps after that mean at SS and some traversal and result
# lanes 36 to 61 ps before it (run top_signoff_10): the placement's estimate of the clock wires
# over the north slices and of each lane's own branch is off by that much. Each port station lane
# (the registers behind one clock gate) is moved as a whole:
# - a late lane loses clock delay cells above its gate: a cell shared by several lanes goes first
#   where every lane below it stays within the bound, then the lane's own;
# - an early lane gets delay cells (CLOCK_DELAY_CELL) ahead of its gate's clock pin.
# A move is made only where the setup and hold slack of the lane's registers and gate, as capture
# and as launch, keep HOLD_KEEP_PS (or SETUP_KEEP_PS) beyond the delay moved, at SS and FF; a late
# lane's launch hold counts only the paths that end at registers outside the cell's fanout, since
# the paths among those move at both ends (the north-west writeback lanes' own scan paths had
# held their shared delay cell, 47 ps at SS, at 26.8 ps of hold, run top_final_24). A delay
# cell's delay at FF is taken as CLOCK_DELAY_FAST_SHARE of its delay at SS (BUFx4f: 24.7 and
# 10.7 ps, run top_final_17). The traversal and result lanes that come early are mostly held there
# by hold at their inputs, and the late dispatch and writeback lanes by hold at their outputs.
# Returns the counts and the nets whose wires must be routed again.

# clock path cells of a pin up to (not including) the tap, the trunk, the bar and the legs
proc clock_cells_above {pin_name} {
  return [clock_path_cells $pin_name 0]
}

# delay of a cell's arc at SS (max) and FF (min), in ps
proc cell_delays {inst} {
  set name [$inst getName]
  set in [get_pins -quiet $name/A]
  if {$in eq ""} {
    set in [get_pins $name/CLK]
  }
  set out [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
  set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  return [list $slow $fast]
}

# worst setup and hold slack (ps, the time unit of the libraries) of a lane: capture at its registers' data pins and its gate's
# enable, launch from its registers
proc lane_slacks {gate regs} {
  set capture [get_pins -quiet $gate/ENA]
  foreach reg $regs {
    foreach pin [get_pins -quiet -of_objects [get_cells $reg] -filter "direction==input"] {
      if {[string match */CLK [get_full_name $pin]]} {
        continue
      }
      lappend capture $pin
    }
  }
  set launch [get_pins -quiet -of_objects [get_cells $regs] -filter "direction==output"]
  set values {}
  foreach {kind pins} [list capture $capture launch $launch] {
    set setup 1e6
    set hold 1e6
    foreach pin $pins {
      set s [get_property $pin slack_max]
      set h [get_property $pin slack_min]
      if {[string is double -strict $s] && $s < $setup} {
        set setup $s
      }
      if {[string is double -strict $h] && $h < $hold} {
        set hold $h
      }
    }
    lappend values $setup $hold
  }
  return $values
}

# takes a buffer out of a clock net: its loads join its input net
proc clock_unbuffer {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach cell [get_cells -quiet [$inst getName]] {
    unset_dont_touch $cell
  }
  set kept_net [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $kept
  }
  $in_net setDoNotTouch $kept_net
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {[$out_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$out_net getWire]
  }
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# Registers and clock gates that the clock reaches through the given cell of the tree: its
# fanout down to the clock pins, through buffers and clock gates
proc clocked_below {name} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst $name] findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set found [string map {\\ {}} [$inst getName]] 1
        if {[sequential_or_block $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Hold of the paths that start at the registers of the given lanes and end at registers that the
# clock does not reach through the cell, in ps: the cell moves launch and capture alike on the
# paths among the registers below it (the scan paths inside a lane and into its station's control
# registers), whose hold it leaves as it is. The worst paths from the lanes are taken one per
# end, enough of them to pass every end below the cell; if none ends elsewhere, those that do
# meet hold by no less than the last one found.
proc outside_launch_hold {lanes gates cell} {
  set inside [clocked_below $cell]
  set regs {}
  foreach gate $gates {
    foreach reg [dict get $lanes $gate] {
      lappend regs $reg
    }
  }
  set count [expr {3 * [dict size $inside] + 50}]
  set ends [find_timing_paths -from [get_cells $regs] -path_delay min -group_path_count $count -endpoint_path_count 1]
  set worst 1e6
  set last -1e6
  foreach end $ends {
    set slack [get_property $end slack]
    set last [expr {max($last, $slack)}]
    set pin [get_property $end endpoint]
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner eq "" || ![dict exists $inside [get_full_name $owner]]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst == 1e6 && [llength $ends] >= $count} {
    set worst $last
  }
  return $worst
}

proc port_lane_moves {limit margin} {
  set block [ord::get_db_block]
  set keep_hold $::env(HOLD_KEEP_PS)
  set keep_setup $::env(SETUP_KEEP_PS)
  set stage $::env(CLOCK_DELAY_STAGE_PS)
  set cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  shift_inputs 1

  # lanes: registers of a port station behind one clock gate, with the gate's mean arrival
  set arrival {}
  set lanes {}
  foreach pin [get_pins -quiet {u_*_port_station.*/CLK}] {
    set name [get_full_name $pin]
    set time [expr {[get_property $pin arrival_max_rise] * 1.0}]
    dict set arrival $name $time
    set reg [get_full_name [get_cells -of_objects $pin]]
    set gate ""
    foreach inst [clock_cells_above $name] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
    }
    if {$gate ne ""} {
      dict lappend lanes $gate $reg
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set lane_time {}
  set lane_cells {}
  set lane_slack {}
  dict for {gate regs} $lanes {
    set times [lmap reg $regs {dict get $arrival $reg/CLK}]
    dict set lane_time $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set lane_span $gate [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict set lane_cells $gate [lmap inst [clock_cells_above [get_full_name [get_pins $gate/CLK]]] {$inst getName}]
    dict set lane_slack $gate [lane_slacks $gate $regs]
  }
  set high [expr {$limit - $margin}]

  # late lanes: delay cells above the gates, shared ones first; every lane below a cell must
  # stay within the bound and keep its slack
  set removed {}
  set joined {}
  set outside_hold {}
  set lane_shift {}
  for {set round 0} {$round < 8} {incr round} {
    set users {}
    dict for {gate cells} $lane_cells {
      foreach name $cells {
        if {[string match clock_delay_* $name] && ![dict exists $removed $name]} {
          dict lappend users $name $gate
        }
      }
    }
    set best ""
    dict for {name gates} $users {
      set late 0
      set fits 1
      lassign [cell_delays [$block findInst $name]] slow fast
      if {![dict exists $outside_hold $name]} {
        dict set outside_hold $name [outside_launch_hold $lanes $gates $name]
      }
      set shift 0.0
      foreach gate $gates {
        if {[dict exists $lane_shift $gate]} {
          set shift [expr {max($shift, [dict get $lane_shift $gate])}]
        }
      }
      set launch_hold [expr {[dict get $outside_hold $name] - $shift}]
      foreach gate $gates {
        lassign [dict get $lane_span $gate] first last
        lassign [dict get $lane_slack $gate] cap_setup cap_hold launch_setup
        if {$last - $mean > $high} {
          incr late
        }
        if {$first - $slow - $mean < -$high || $cap_setup < $slow + $keep_setup \
            || $launch_hold < $fast + $keep_hold} {
          set fits 0
          if {$round == 0 && $last - $mean > $high} {
            puts [format "port_lane_moves: %s kept for %s: lane %.1f to %.1f ps from the mean, capture setup %.1f, launch hold %.1f, cell %.1f/%.1f ps" \
              $name $gate [expr {$first - $mean}] [expr {$last - $mean}] $cap_setup $launch_hold $slow $fast]
          }
        }
      }
      if {$fits && $late && ($best eq "" || [llength $gates] > [llength [dict get $users $best]])} {
        set best $name
        set best_delays [list $slow $fast]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best_delays slow fast
    foreach gate [dict get $users $best] {
      dict set lane_time $gate [expr {[dict get $lane_time $gate] - $slow}]
      dict set lane_span $gate [lmap t [dict get $lane_span $gate] {expr {$t - $slow}}]
      lassign [dict get $lane_slack $gate] cap_setup cap_hold launch_setup launch_hold
      dict set lane_slack $gate [list [expr {$cap_setup - $slow}] [expr {$cap_hold + $fast}] \
        [expr {$launch_setup + $slow}] [expr {$launch_hold - $fast}]]
      dict set lane_shift $gate [expr {([dict exists $lane_shift $gate] ? [dict get $lane_shift $gate] : 0.0) + $fast}]
    }
    dict set removed $best [list $slow $fast [llength [dict get $users $best]]]
  }
  dict for {name info} $removed {
    puts "port_lane_moves: $name out, [format {%.1f ps at SS, %.1f ps at FF, %d lanes} {*}$info]"
    dict set joined [clock_unbuffer [$block findInst $name]] 1
  }

  # early lanes: delay cells ahead of the gate
  set added 0
  set moved_early 0
  dict for {gate span} $lane_span {
    lassign $span first last
    set deficit [expr {-$high - ($first - $mean)}]
    if {$deficit <= 0} {
      continue
    }
    set count [expr {int(ceil($deficit / $stage))}]
    while {$count > 0 && $last + $count * $stage - $mean > $high} {
      incr count -1
    }
    lassign [dict get $lane_slack $gate] cap_setup cap_hold launch_setup launch_hold
    while {$count > 0 && ($cap_hold < $count * $stage * $::env(CLOCK_DELAY_FAST_SHARE) + $keep_hold \
        || $launch_setup < $count * $stage + $keep_setup)} {
      incr count -1
    }
    puts [format "port_lane_moves: %s %.1f to %.1f ps from the mean, capture hold %.1f, launch setup %.1f: %d cells" \
      $gate [expr {$first - $mean}] [expr {$last - $mean}] $cap_hold $launch_setup $count]
    if {$count <= 0} {
      continue
    }
    set icg [$block findInst $gate]
    lassign [$icg getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      foreach inst [get_cells -of_objects [get_pins $gate/CLK]] {
        unset_dont_touch $inst
      }
      insert_buffer -buffer_cell [$cell getName] -load_pins [get_pins $gate/CLK] \
        -location [list [um $x] [um $y]] -buffer_name clock_trim -net_name clock_trim
      incr added
    }
    incr moved_early
  }
  shift_inputs 0
  set summary [list [format %.1f $mean] [dict size $removed] $added $moved_early]
  foreach {name info} $removed {
    lappend summary "$name:[join [lmap v $info {format %.0f $v}] /]"
  }
  return [list $summary [dict keys $joined]]
}

# Slew on wires over the slices: a wire that crosses a slice has to climb to M7 where the router
# finds room, and the writeback wires then ran up to 100 um along the band and the north strip on
# M6 to reach it (run top_route_27). For each input over the slew limit in the named report whose
# net climbs at least min_climb um on M7, a buffer goes at the end of the climb, on the side that
# leaves the shorter longest piece, so that the climb and the detours on its two sides are driven
# apart.
proc climb_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  set best {}
  set best_length 0
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ne "M7"} {
      continue
    }
    set length [expr {[$shape yMax] - [$shape yMin]}]
    if {$length > $best_length} {
      set best_length $length
      set best [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
    }
  }
  return $best
}

proc slew_splits {report min_climb cell_name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell_name]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set section [lindex [regexp -inline {max slew(.*?)(max capacitance|max fanout|$)} $text] 1]
  set split 0
  set skipped 0
  set nets {}
  foreach line [split $section \n] {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      incr skipped
      continue
    }
    set load [$inst findITerm $pin_name]
    set net [$load getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      incr skipped
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set climb [climb_of $net]
    if {$driver eq "" || $climb eq {} || [lindex $climb 2] - [lindex $climb 1] < [dbu $min_climb]} {
      incr skipped
      continue
    }
    lassign $climb x low high
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] load_x load_y
    set driver_low [expr {abs($driver_y - $low) < abs($driver_y - $high)}]
    set driver_end [expr {$driver_low ? $low : $high}]
    set load_end [expr {$driver_low ? $high : $low}]
    set climb_length [expr {$high - $low}]
    set near [expr {abs($x - $driver_x) + abs($driver_end - $driver_y)}]
    set far [expr {abs($x - $load_x) + abs($load_end - $load_y)}]
    # the end whose side keeps the climb with the shorter detour
    if {max($near, $climb_length + $far) <= max($near + $climb_length, $far)} {
      set y $driver_end
      set step [expr {$driver_low ? -1 : 1}]
    } else {
      set y $load_end
      set step [expr {$driver_low ? 1 : -1}]
    }
    set y [expr {$y + $step * [dbu 1.0]}]
    set name slew_split_$split
    set buffer [odb::dbInst_create $block $cell $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $load disconnect
    $load connect $out
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    dict set nets [$net getName] 1
    incr split
  }
  global_connect
  return [list $split $skipped]
}
