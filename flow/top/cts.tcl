# Top clock tree: an H-tree of placed buffers from the core_clk pin to the four slice clock pins,
# station subtrees on taps of its branches, then timing and hold repair on the built tree
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
routing_layers
set block [ord::get_db_block]
set reports $::env(REPORTS)
hook cts

proc blocks {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}

proc box_centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows that a cell of the tree can stand in, as {x0 y0 x1 y1} in um
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]

proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 + 1 && $x <= $x1 - 1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return {}
}

# The legalizer would carry a tree cell out of a region that it does not belong to, and station
# regions meet with gaps of a site or two, so a cell joins the region within 1 um of its centre.
proc join_nearby_region {inst} {
  lassign [box_centre [$inst getBBox]] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [um [$box xMin]] - 1 && $x <= [um [$box xMax]] + 1 && $y >= [um [$box yMin]] - 1 && $y <= [um [$box yMax]] + 1} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# A buffer of the tree, its input on net input and its output on a new net of its name, placed
# with its centre at x, y in the row there.
proc tree_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  lassign [row_at $x $y] x0 y0
  $inst setOrient R0
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu $y0]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  join_nearby_region $inst
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $output
}

# Point at distance d along a path of Manhattan segments
proc path_point {points d} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    set run [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$d <= $run || $b eq [lindex $points end]} {
      set share [expr {$run > 0 ? min(1.0, $d / $run) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]]
    }
    set d [expr {$d - $run}]
  }
}

# Buffers along a path: one at each end of a stretch without rows (over a slice or in a channel),
# evenly spaced where rows allow, and one at the end of the path; with start, one at its start
# too. Returns the net that the last one drives.
proc htree_chain {name input points spacing cell {start 0}} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }

  # stretches with rows, as {from to} in um along the path
  set stretches {}
  set open {}
  for {set d 0.0} {$d <= $length + 1e-6} {set d [expr {$d + 0.25}]} {
    set legal [expr {[llength [row_at {*}[path_point $points $d]]] > 0}]
    if {$legal && $open eq ""} {
      set open $d
    } elseif {!$legal && $open ne ""} {
      lappend stretches [list $open [expr {$d - 0.25}]]
      set open {}
    }
    set last_d $d
  }
  if {$open ne ""} {
    lappend stretches [list $open $last_d]
  }

  set places {}
  set behind 0.0
  foreach stretch $stretches {
    lassign $stretch from to
    set first [expr {$stretch eq [lindex $stretches 0]}]
    set final [expr {$stretch eq [lindex $stretches end]}]
    if {($first && $start) || (!$first && $from > 0)} {
      lappend places $from
      set behind $from
    }
    if {$final && [llength $places] && $to - $behind < 0.5 * $spacing && $behind >= $from} {
      break
    }
    set base [expr {max($behind, $from)}]
    if {!$final && $to - $base < 0.25 * $spacing} {
      continue
    }
    set count [expr {max(1, int(ceil(($to - $base) / $spacing - 1e-6)))}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend places [expr {$base + ($to - $base) * $i / $count}]
    }
    set behind $to
  }

  set net $input
  set index 0
  foreach d $places {
    set net [tree_buffer clock_${name}_[incr index] $cell $net {*}[path_point $points $d]]
  }
  return $net
}

set tree_cells {}
set tree_nets {}

# H-tree wires on M6 and M7 at double spacing. The deck's width table on M6 and M7 has 32 nm and
# then 160 nm, with no double width, and the router keeps a wider rule's width nowhere there (its
# cuts would have to be as wide as the metal): under a rule of double width and spacing it wrote
# every trunk wire at the least width as taper, which drops the rule's spacing too (runs
# top_route_7 and top_signoff_3), and the wire across slice 0 to the north-west stations then had
# as much coupling as ground capacitance. The routing stage therefore gives these nets the rule
# clock_spaced, of the least width and double spacing. The tree is built and balanced under
# clock_double, double width and spacing, because the estimates price the least width on these
# long wires far above their extraction (run top_cts_4: a 149 um trunk wire at 74 ps, 22 ps
# extracted in run top_route_7, and the slice clock pins at 406.7 ps against the 330 ps budget),
# and price double width close to it (run top_route_7: 321.2 to 325.0 ps extracted at the slice
# clock pins).
create_ndr -name clock_double -width {M6:M7 *2} -spacing {M6:M7 *2}
create_ndr -name clock_spaced -spacing {M6:M7 *2}

# geometry, from the slices and the pin
set root [$block findBTerm core_clk]
lassign [box_centre [$root getBBox]] pin_x pin_y
set north {}
set south {}
foreach slice [blocks] {
  if {[$slice getOrient] eq "R0"} {
    lappend north $slice
  } else {
    lappend south $slice
  }
}
set spine_low [tcl::mathfunc::max {*}[lmap slice $south {um [[$slice getBBox] yMax]}]]
set spine_high [tcl::mathfunc::min {*}[lmap slice $north {um [[$slice getBBox] yMin]}]]
set south_strip [expr {([um [[$block getCoreArea] yMin]] + [tcl::mathfunc::min {*}[lmap slice $south {um [[$slice getBBox] yMin]}]]) / 2}]
set north_strip [expr {([um [[$block getCoreArea] yMax]] + [tcl::mathfunc::max {*}[lmap slice $north {um [[$slice getBBox] yMax]}]]) / 2}]
set clock_pins {}
foreach slice [blocks] {
  dict set clock_pins [$slice getName] [box_centre [[$slice findITerm core_clk] getBBox]]
}
set pin_xs [lmap {name place} $clock_pins {lindex $place 0}]
set west_x [tcl::mathfunc::min {*}$pin_xs]
set east_x [tcl::mathfunc::max {*}$pin_xs]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($spine_low + $spine_high) / 2}]
set spacing $::env(CLOCK_SPACING_UM)
set cell $::env(CLOCK_TREE_CELL)
set reach $::env(CLOCK_PIN_REACH_UM)

# Trunk: east along the south strip to the channel between slices 2 and 3, north through it,
# where no buffer can stand, and up the spine to its centre.
set port_net [$root getNet]
set trunk [htree_chain trunk $port_net [list [list $pin_x $south_strip] [list $centre_x $south_strip] \
  [list $centre_x $centre_y]] $spacing $::env(CLOCK_TRUNK_CELL) $::env(CLOCK_PIN_BUFFER)]

# Bar across the spine, then legs to the slice clock pins, all of one length and spacing. A leg
# stops just short of the slice's pin edge.
set bar(west) [htree_chain bar_west $trunk [list [list $centre_x $centre_y] [list $west_x $centre_y]] $spacing $cell]
set bar(east) [htree_chain bar_east $trunk [list [list $centre_x $centre_y] [list $east_x $centre_y]] $spacing $cell]
set leg_ends {}
foreach slice [blocks] {
  set name [$slice getName]
  lassign [dict get $clock_pins $name] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set end [expr {$y > $centre_y ? $y - $reach : $y + $reach}]
  set leg($name) [htree_chain leg_$name $bar($side) [list [list $x $centre_y] [list $x $end]] $spacing $cell]
  dict set leg_ends $name [list $x $end]
  set pin [$slice findITerm core_clk]
  $pin disconnect
  $pin connect $leg($name)
}

# Taps for the stations, each a buffer on the tree with a net of its own: the slice stations at
# the end of their slice's leg, the west port stations and the east ones, dispatch and results
# apart, at the ends of the bar, the core copy and its neighbours at the centre. The north strip's writeback port stations are reached
# from the north legs' ends, over the north slices on M7.
set taps {}
foreach slice [blocks] {
  set name [$slice getName]
  set place [dict get $leg_ends $name]
  dict set taps $name [list [tree_buffer clock_tap_$name $cell $leg($name) {*}$place] {*}$place]
}
foreach {tap side x} [list west west $west_x east_dsp east $east_x east_res east $east_x] {
  dict set taps $tap [list [tree_buffer clock_tap_$tap $cell $bar($side) $x $centre_y] $x $centre_y]
}
dict set taps centre [list [tree_buffer clock_tap_centre $cell $trunk $centre_x $centre_y] $centre_x $centre_y]
foreach slice $north {
  set name [$slice getName]
  lassign [dict get $leg_ends $name] x y
  set side [expr {$x < $centre_x ? "north_west" : "north_east"}]
  set start [tree_buffer clock_tap_${side}_start $cell $leg($name) $x $y]
  set net [htree_chain $side $start [list [list $x $y] [list $x $north_strip]] $spacing $cell]
  dict set taps $side [list $net $x $north_strip]
}
global_connect

# Sinks go to the tap of their station region. Cells in no region go to the nearest tap.
proc tap_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set region [$group getName]
    if {[regexp {^[a-z]+(\d)_slice$} $region -> s]} {
      return u_slice$s
    }
    if {[regexp {^trv\d_port$} $region]} {
      return west
    }
    if {[regexp {^(dsp|res)\d_port$} $region -> bus]} {
      return east_$bus
    }
    if {[regexp {^wb\d_port$} $region]} {
      return [expr {[um [[$inst getBBox] xMin]] < $::centre_x ? "north_west" : "north_east"}]
    }
    if {$region in {core_copy reset}} {
      return centre
    }
  }
  lassign [box_centre [$inst getBBox]] x y
  set best ""
  dict for {tap place} $::taps {
    lassign $place net tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $nearest} {
      set best $tap
      set nearest $distance
    }
  }
  return $best
}

foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $tree_cells $inst] < 0} {
    set tap [tap_of $inst]
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $tap] 0]
  }
}

# The clock gates' own nets get trees too, and the register file's clock.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}
set subtree_nets [concat [lmap {tap place} $taps {lindex $place 0}] $gated [list [[$block findBTerm hclk] getNet]]]

# H-tree cells to legal places, then fixed, with their wires
join_regions
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
foreach net $tree_nets {
  if {[lsearch -exact [lmap {tap place} $taps {lindex $place 0}] $net] < 0} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]

# Station subtrees, built like the slice's tree
clock_tree_synthesis -clk_nets [lmap net $subtree_nets {$net getName}] -buf_list $::env(CLOCK_SUBTREE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the slice pins and at each tap's registers, in ps at SS
proc slice_arrival {} {
  set times [lmap slice [blocks] {get_property [get_pins [$slice getName]/core_clk] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc tap_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      dict lappend found [tap_of $inst] $pin
    }
  }
  return $found
}

proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delay buffers ahead of a cell's clock pin, beside it
proc delay_ahead {name pin count cell} {
  set block [ord::get_db_block]
  set first [$block findInst [get_full_name [get_cells -of_objects [lindex [get_pins $pin] 0]]]]
  lassign [box_centre [$first getBBox]] x y
  for {set i 0} {$i < $count} {incr i} {
    foreach inst [get_cells -of_objects [get_pins $pin]] {
      unset_dont_touch $inst
    }
    set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clock_delay_$name -net_name clock_delay_$name]
    set new [$block findInst [get_full_name $new]]
    join_nearby_region $new
    lappend ::tree_cells $new
  }
}

# The tree builder balances each net of its own, but not the clock gates against each other or
# against the registers outside them, which come about 110 ps early by the gate and its subtree.
# Under each tap, every clock gate and every leaf net of registers outside the gates is a group of
# its own, whose registers' mean arrival is brought to the tap's aim by buffers ahead of the
# group: the delay that all groups of a tap need ahead of the tap's own cell, the rest ahead of
# each group. A group that comes late stays as it is.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $::tree_cells $driver] >= 0} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# {clock pins ahead of the group} -> {register clock pins of the group}
proc tap_groups {pins} {
  set block [ord::get_db_block]
  set gates {}
  set leaves {}
  foreach pin $pins {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      dict lappend gates "[string map {\\ {}} [$gate getName]]/CLK" $pin
    } else {
      dict lappend leaves [[$iterm getNet] getName] $pin
    }
  }
  set groups {}
  dict for {gate members} $gates {
    dict set groups [list $gate] $members
  }
  dict for {net members} $leaves {
    dict set groups [lmap pin $members {get_full_name $pin}] $members
  }
  return $groups
}

proc balance {aims cell} {
  set stage $::env(CLOCK_DELAY_STAGE_PS)
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set inserted 0
    dict for {tap pins} [tap_registers] {
      set aim [dict get $aims $tap]
      set groups [tap_groups $pins]
      set deficits [dict map {loads members} $groups {expr {$aim - [mean [arrivals $members]]}}]
      set shared [expr {round([tcl::mathfunc::min {*}[dict values $deficits]] / $stage)}]
      if {$pass == 0 && $shared > 0} {
        foreach iterm [[lindex [dict get $::taps $tap] 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            set tap_cell [$iterm getInst]
          }
        }
        delay_ahead $tap "[$tap_cell getName]/A" $shared $cell
        incr inserted $shared
        continue
      }
      dict for {loads deficit} $deficits {
        set count [expr {round($deficit / $stage)}]
        if {$count > 0} {
          delay_ahead $tap $loads $count $cell
          incr inserted $count
        }
      }
    }
    estimate_parasitics -placement
    set added [expr {$added + $inserted}]
    if {!$inserted} {
      break
    }
  }
  puts "balance: $added buffers ahead of taps, clock gates and registers"
}

# The slices' clock pins get at least the budget's arrival through buffers after the first
# trunk cell. The aim stands CLOCK_ESTIMATE_GAP_PS above the budget, because the routed and
# extracted tree reaches the pins earlier than this stage's estimate: 307.2 to 310.1 ps against
# 327.2 to 330.3 ps estimated (run top_final_9).
set arrival_aim [expr {$::env(SLICE_ARRIVAL_PS) + $::env(CLOCK_ESTIMATE_GAP_PS)}]
set count [expr {round(($arrival_aim - [slice_arrival]) / $::env(CLOCK_DELAY_STAGE_PS))}]
if {$count > 0} {
  delay_ahead trunk "[[lindex $tree_cells 1] getName]/A" $count $::env(CLOCK_DELAY_CELL)
  estimate_parasitics -placement
}
puts [format "slice clock pins: %.1f ps, budget %s ps, aim %s ps" [slice_arrival] $::env(SLICE_ARRIVAL_PS) $arrival_aim]

# Each tap's registers get the arrival of the slice's own registers behind the pins. The port
# stations that take traversal records and results from the pins are clocked earlier by the
# input lead: their inputs' least delay counts from the mean arrival, and on time they missed
# hold by up to 50 ps at FF, which took about 19,000 hold buffers. The writeback port stations in
# the north strip take the writeback lag: aimed 25 ps late, they came 40 to 51 ps after the port
# registers' mean at SS once routed, 14 ps later than the placement estimate (run top_final_4),
# and sign-off's port skew allows 35.45 ps (5% of the period). Aimed 10 ps early, the north-west
# stations came on their aim and the north-east ones 11.8 ps after it (routed, run top_route_11);
# those are now aimed 22 ps early. The input lead of 35 ps brings the traversal and result
# stations within the same port skew, 27 ps before the port registers' mean (run top_route_11
# with 30 ps, and the others' arrivals).
set register_aim [expr {[slice_arrival] + $::env(SLICE_INSERTION_PS)}]
set aims [dict map {tap place} $taps {
  switch -glob -- $tap {
    west - east_res {expr {$register_aim - $::env(PORT_INPUT_LEAD_PS)}}
    north_west {expr {$register_aim + $::env(WRITEBACK_LAG_PS)}}
    north_east {expr {$register_aim + $::env(WRITEBACK_LAG_EAST_PS)}}
    default {set register_aim}
  }
}]
balance $aims $::env(CLOCK_DELAY_CELL)
join_regions
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]

# Timing with the tree built: the port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The record and result inputs (trv?_rec, res?_data, res?_thread) go straight to a port
# station's register. Both modes now give them a least input delay of 30 ps, the sending
# registers' clock-to-output at FF, so they get no delay cell of their own (up to run top_final_9
# each of those 6,464 registers had one, for the shift mode's former 0 ps) and take hold repair
# only where they miss.
estimate_parasitics -placement
# Slew and load are repaired with 35% of the slew limit and 20% of the load limit in hand:
# the routed top extracted up to 460 ps of slew against the 320 ps limit on 607 pins, where
# the repairs had aimed at the limit itself (run top_route_7), most on wires that detour round the
# traversal corners or cross a slice, and on scan flops whose output also feeds the next
# scan input.
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup
repair_timing -hold
off_slices
join_regions
detailed_placement

# Again on global routes, which show the detours of the wires over the north slices to the
# writeback stations that a placement estimate takes as straight.
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_hold
off_slices
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose

# insertion and skew by branch and by tap, at SS, as the repair saw them
estimate_parasitics -global_routing
set figures [open [file join $reports insertion.txt] w]
puts $figures [format "%-14s %8s %8s %8s %8s %8s" branch sinks min mean max spread]
foreach slice [blocks] {
  set time [get_property [get_pins [$slice getName]/core_clk] arrival_max_rise]
  puts $figures [format "%-14s %8d %8.1f %8.1f %8.1f %8.1f" [$slice getName]/core_clk 1 $time $time $time 0.0]
}
set registers [tap_registers]
set slice_registers [expr {[slice_arrival] + $::env(SLICE_INSERTION_PS)}]
set all {}
dict for {tap pins} $registers {
  set times [arrivals $pins]
  set all [concat $all $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $figures [format "%-14s %8d %8.1f %8.1f %8.1f %8.1f" $tap [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $figures [format "%-14s %8d %8.1f %8.1f %8.1f %8.1f" stations [llength $all] $low [mean $all] $high [expr {$high - $low}]]
puts $figures [format "slice registers (pin mean + %s ps inside) %.1f" $::env(SLICE_INSERTION_PS) $slice_registers]

# cells of the tree and of hold repair, against all cells but the slices
set count {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match clock_* $name] ? "h_tree_and_balance" : [string match clkbuf* $name] ? "subtrees" : \
    [string match hold* $name] ? "hold" : "other"}]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $size}]
}
set total [tcl::mathop::+ {*}[dict values $area]]
foreach kind {h_tree_and_balance subtrees hold other} {
  puts $figures [format "cells %-20s %6d %9.1f um2 %5.2f%%" $kind [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $total}]]
}
close $figures
report_clock_skew > [file join $reports skew.txt]
report_clock_latency >> [file join $reports skew.txt]

# timing at SS after the tree
report_worst_slack -max -digits 1 > [file join $reports wns.txt]
report_tns -digits 1 >> [file join $reports wns.txt]
report_worst_slack -min -digits 1 >> [file join $reports wns.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]
report_design_area
save_stage
