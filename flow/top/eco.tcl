# Top ECO on the routed design: net names, rows in the channels, slew and load repair, setup and
# hold repair on the extracted parasitics, and a route of the nets that these changed
#
# The route stage repairs timing on global routes only. Extracted, the routed top then had slew
# over the limit on 398 pins at SS, on long station nets left on small buffers and hold cells, and
# setup misses of a few ps at the port stations (run top_signoff_1). This stage repairs them on
# the routed design's own extraction, and reroutes only the nets whose pins changed or moved.
source [file join $::env(FLOW) common.tcl]
read_kit
if {[file extension $::env(IN)] eq ".def"} {
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set figures [open [file join $reports eco.txt] w]

# A net named as an instance is read back from a SPEF or a Verilog netlist as that instance's
# pins, so its parasitics are lost and netlist readers stop (run top_signoff_1: the clock trunk
# nets, named as their drivers). Each such net takes '_net' after its name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts $figures "nets_renamed $renamed"

# Rows in the channels between the slices, each channel's under a placement blockage, so that no
# cell is put there. OpenROAD's check_placement needs a row at every height of the core, and
# stopped on a range error where no row crossed the slices' height (run top_signoff_2). Made at
# the floorplan, these rows and blockages moved half the registers in global placement, so this
# last stage adds them, after which nothing is placed; they get no rails and hold no cells.
proc channel_rows {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set height [$site getHeight]
  set width [$site getWidth]
  set core [$block getCoreArea]
  set taken {}
  foreach row $rows {
    dict set taken [[$row getBBox] yMin] [$row getOrient]
  }
  set low [lindex [lsort -integer [dict keys $taken]] 0]
  set first [dict get $taken $low]
  set other [expr {$first eq "R0" ? "MX" : "R0"}]
  # the slices of one band, west to east, and the channel between them
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend bands [[$inst getBBox] yMin] [$inst getBBox]
    }
  }
  set added 0
  dict for {y boxes} $bands {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set x0 [[lindex $boxes 0] xMax]
    set x1 [[lindex $boxes 1] xMin]
    set sites [expr {($x1 - $x0) / $width}]
    set y0 [[lindex $boxes 0] yMin]
    set y1 [[lindex $boxes 0] yMax]
    set bottom {}
    for {set r [expr {$low - (($low - [$core yMin]) / $height) * $height}]} {$r + $height <= [$core yMax]} {incr r $height} {
      if {[dict exists $taken $r] || $r + $height <= $y0 - $height * 8 || $r >= $y1 + $height * 8} {
        continue
      }
      set orient [expr {(($r - $low) / $height) % 2 ? $other : $first}]
      odb::dbRow_create $block channel_row_$added $site $x0 $r $orient HORIZONTAL $sites $width
      incr added
      if {$bottom eq {}} {
        set bottom $r
      }
      set top [expr {$r + $height}]
    }
    if {$bottom ne {}} {
      odb::dbBlockage_create $block $x0 $bottom [expr {$x0 + $sites * $width}] $top
    }
  }
  puts "channel_rows: $added rows in the channels between the slices"
}

# timing and limits on the routed design's own extraction
proc extracted {tag} {
  global rules reports figures
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  set spef [file join $reports $tag.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set report [file join $reports slack_$tag.txt]
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  set stream [open $report]
  foreach line [split [string trim [read $stream]] \n] {
    if {[regexp {^(worst slack|tns)} $line]} {
      puts $figures "$tag $line"
    }
  }
  close $stream
  set report [file join $reports electrical_$tag.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  puts $figures "$tag limit_violations [regexp -all {VIOLATED} [read $stream]]"
  close $stream
  flush $figures
}
extracted before

# Repairs that keep the routing (flow/top/eco_fix.tcl), from ECO_FIXES: any of grid (M8 and M9
# anew, and the bump feed points), clock (port station lanes that come too early), setup and
# slew (cells of the same outline), or none.
set fixes [expr {[info exists ::env(ECO_FIXES)] ? $::env(ECO_FIXES) : ""}]
if {[llength $fixes]} {
  source [file join $::env(FLOW) eco_fix.tcl]
}
if {"grid" in $fixes} {
  puts $figures "grid [upper_grid [file join $reports bumps.toml]]"
}
if {"clock" in $fixes} {
  puts $figures "clock mean_ps,registers_early,cells_slowed,taken_back,still_early [port_clock_aims $::env(PORT_SKEW_LIMIT_PS) $::env(PORT_SKEW_MARGIN_PS)]"
}
if {"setup" in $fixes} {
  puts $figures "setup cells_swapped,taken_back [setup_vt_swaps $::env(SETUP_MARGIN_PS)]"
}
if {"slew" in $fixes} {
  puts $figures "slew drivers_changed,taken_back,slvt_instead,taken_back [slew_swaps [file join $reports electrical_before.txt]]"
}
if {[llength $fixes]} {
  puts $figures [format "fixed worst slack max %.1f min %.1f" [worst max] [worst min]]
  flush $figures
}

# The repairs that this run makes, from ECO_REPAIRS: any of long (drivers of the nets across a
# slice's band, see long_net_repair), space (double spacing on such wires, see space_crossings),
# design (slew, load and fanout), setup and hold, or none. Without one, the routing stays as the
# route stage left it, and its counts of router and antenna faults (ROUTE_COUNTS) stand.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold"}]
puts $figures "repairs [expr {[llength $repairs] ? $repairs : "none"}]"

if {[llength $repairs]} {
  # Cells and their places before the repairs, to find the nets to route again
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # repairs on the extracted wires and, for the nets that they change, on global routes
  remove_fillers
  global_route -start_incremental
  hook global_routes
  set joined {}
  if {"long" in $repairs} {
    puts $figures "long drivers_resized,buffers_added,nets_left [long_net_repair $::env(LONG_NET_SLEW_PS) $::env(LONG_NET_CELLS)]"
    flush $figures
  }
  if {"space" in $repairs} {
    set spaced [space_crossings $::env(LONG_NET_SLEW_PS)]
    puts $figures "space nets_spaced [llength $spaced]"
    flush $figures
    set joined [concat $joined $spaced]
  }
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup
  }
  if {"hold" in $repairs} {
    repair_hold
  }
  if {"skew" in $repairs} {
    source [file join $::env(FLOW) eco_fix.tcl]
    lassign [port_lane_moves $::env(PORT_SKEW_LIMIT_PS) $::env(PORT_LANE_MARGIN_PS)] moves lane_nets
    puts $figures "skew mean_ps,cells_removed,cells_added,lanes_delayed [join $moves]"
    flush $figures
    set joined [concat $joined $lane_nets]
  }
  if {"split" in $repairs} {
    source [file join $::env(FLOW) eco_fix.tcl]
    lassign [slew_splits [file join $reports electrical_before.txt] $::env(SPLIT_MIN_CLIMB_UM) $::env(SPLIT_CELL)] split skipped
    puts $figures "split buffers,pins_skipped $split $skipped"
    flush $figures
  }
  if {"mid" in $repairs} {
    source [file join $::env(FLOW) eco_fix.tcl]
    lassign [midpoint_buffers [file join $reports electrical_before.txt] $::env(MID_MIN_SPAN_UM) $::env(MID_CELL)] mid mid_skipped
    puts $figures "mid buffers,pins_skipped $mid $mid_skipped"
    flush $figures
  }
  if {"unhold" in $repairs} {
    source [file join $::env(FLOW) eco_fix.tcl]
    lassign [hold_unbuffer $::env(UNHOLD_COUNT) $::env(UNHOLD_WEST_X) $::env(UNHOLD_CORNER_UM)] unheld unheld_nets unhold_worst
    set joined [concat $joined $unheld_nets]
    puts $figures "unhold cells_removed $unheld nets_joined [llength $unheld_nets] worst_hold_shift_inputs [format %.1f $unhold_worst]"
  }
  off_slices
  join_regions
  detailed_placement
  check_placement -verbose

  # The wires of every net at a new, moved or resized cell go; the incremental global route gives
  # them guides, and the detailed route wires them and leaves the other nets as they are.
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set dirty $name $net
    }
  }
  set cut 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  puts $figures "cells_changed_nets $cut of [dict size $dirty] nets had their wires removed"
  global_route -end_incremental

  set fill {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill
  global_connect

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [file join $reports drc.rpt] -verbose 1
  set drc [open [file join $reports drc.rpt]]
  set ::router_violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
} else {
  set stream [open $::env(ROUTE_COUNTS)]
  regexp -line {^router_violations (\d+)$} [read $stream] -> ::router_violations
  close $stream
}
set first_violations $::router_violations
set wiring_fault [catch {hook routed} wiring_message]
set violations $::router_violations
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
set counts [open [file join $reports route.txt] w]
puts $counts "router_violations $violations"
puts $counts "router_violations_before_mending $first_violations"
puts $counts "antenna_violations $antennas"
close $counts

channel_rows
save_stage
write_verilog [file rootname $::env(OUT)].v
extracted after
set faults [expr {$violations || $antennas || $wiring_fault ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $rules {*}$faults
write_spef [file rootname $::env(OUT)].spef
close $figures
report_design_area
if {$wiring_fault} {
  error $wiring_message
}
