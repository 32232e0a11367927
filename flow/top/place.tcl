# Top placement: scan chains by location, timing-driven placement, repair, legal placement
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) scan.tcl]
read_kit
read_db $::env(IN)
read_constraints
routing_layers
set block [ord::get_db_block]
set reports $::env(REPORTS)
hook place

# Keep-outs at the inner corners of the port stations that meet their slice station's band: the
# west traversal stations of slices 0 and 2 and the east result stations of slices 1 and 3,
# where the wires turn from the port station into the slice station's band. Cells packed on both
# sides of such a corner left router markers there (runs top_route_29 at the west corners and
# top_route_31 at the east ones).
set keepout [dbu $::env(CORNER_KEEPOUT_UM)]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach region [$block getRegions] {
  if {![regexp {^(trv|res)(\d)_port$} [$region getName] -> bus slice]} {
    continue
  }
  set station [$block findRegion ${bus}${slice}_slice]
  if {$station eq "NULL"} {
    continue
  }
  set port_box [lindex [$region getBoundaries] 0]
  set station_box [lindex [$station getBoundaries] 0]
  if {[$port_box xMax] < $centre} {
    if {[$station_box xMin] > [$port_box xMax]} {
      continue
    }
    set x [$port_box xMax]
  } else {
    if {[$station_box xMax] < [$port_box xMin]} {
      continue
    }
    set x [$port_box xMin]
  }
  set y [expr {[$station_box yMin] >= [$port_box yMax] ? [$port_box yMax] : [$port_box yMin]}]
  odb::dbBlockage_create $block [expr {$x - $keepout}] [expr {$y - $keepout}] [expr {$x + $keepout}] [expr {$y + $keepout}]
  puts "place: keep-out at the corner of [$region getName], ([um $x], [um $y])"
}

# first placement, which only orders the chains
global_placement -density 0.45 -skip_nesterov_place

# chains 32 to 40 on core_clk and 41 on hclk, each a serpentine over bands of four rows
set core_chains {}
for {set chain 32} {$chain <= 40} {incr chain} {
  lappend core_chains $chain
}
scan_stitch [dict create core_clk $core_chains hclk {41}] 1.08 [file join $reports scan_chains.tsv]
scan_through_slices [file join $reports scan_chains.tsv]

# a buffer at every port that switches
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Every input port buffer is kept from resizing and removal, which had taken three of them in the
# setup repair on global routes (run top_signoff_4); some become delay cells once the clock tree
# stands (flow/top/cts.tcl).
set kept 0
foreach port [all_inputs] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" && [string match input* [get_full_name $cell]]} {
      set_dont_touch $cell
      incr kept
    }
  }
}
puts "place: $kept input port buffers kept"

# The buffers and inverters between a pin and its station's register join that register's
# region, or the density beside a slice pushes them across it into the spine.
proc station_behind {bterm} {
  set net [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ni $path && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend others $inst
      }
    }
    foreach inst $others {
      if {[$inst getGroup] ne "NULL"} {
        return [list [$inst getGroup] $path]
      }
    }
    set inst [lindex $others 0]
    if {[llength $others] != 1 || [[$inst getMaster] isBlock]} {
      return {}
    }
    set signals {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend signals $iterm
      }
    }
    if {[llength $signals] != 2} {
      return {}
    }
    lappend path $inst
    foreach iterm $signals {
      if {[$iterm getNet] ne $net} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

set joined 0
foreach bterm [$block getBTerms] {
  set found [station_behind $bterm]
  if {[llength $found]} {
    lassign $found group path
    foreach inst $path {
      $group addInst $inst
      incr joined
    }
  }
}
puts "place: $joined port buffers and inverters joined their stations' regions"

# The core reset register feeds a reset flop in each port station, on three die edges. As one
# net, repair buffered it along its Steiner tree, which reached the west stations by way of the
# east edge (820 ps). Each port station gets a buffer of its own beside the register instead,
# so that each wire runs straight to its station.
proc split_reset_fanout {} {
  set count 0
  foreach inst [insts_named {u_*_port_station.g_reset_stage.rst_n_q*}] {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getBBox]
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/D"] \
      -location [list [um [$source xMin]] [um [$source yMin]]] -buffer_name reset_fanout -net_name reset_fanout
    incr count
  }
  puts "split_reset_fanout: $count port station resets on wires of their own"
}

# placement again from there, then repair on the legal placement
global_placement -incremental -density 0.45 -bin_grid_count 256
split_reset_fanout
estimate_parasitics -placement
# Slew and load are repaired with 35% of the slew limit and 20% of the load limit in hand:
# the routed top extracted up to 460 ps of slew against the 320 ps limit on 607 pins, where
# the repairs had aimed at the limit itself (run top_route_7), most on wires that detour round the
# traversal corners or cross a slice, and on scan flops whose output also feeds the next
# scan input.
repair_design -slew_margin 35 -cap_margin 20
off_slices
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
off_slices
join_regions
detailed_placement
check_placement -verbose

# placed timing at SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > [file join $reports wns.txt]
report_tns -digits 1 >> [file join $reports wns.txt]
report_worst_slack -min -digits 1 >> [file join $reports wns.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports setup_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]
report_design_area
save_stage

# congestion estimate from a global route
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]
