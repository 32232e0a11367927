# Insertion and skew of the top's clock tree, and timing on it, at one corner from global routes
# or extracted parasitics
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
routing_layers
set block [ord::get_db_block]
set reports $::env(REPORTS)
set corner $::env(CORNER)

# Routes give the tree's wires their layers and rules, which a placement estimate of a saved
# design prices as plain clock wire. A routed design brings its extracted parasitics.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# registers by the tap that clocks them, from their station regions
set groups {}
set centre_x [expr {[um [[$block getDieArea] xMax]] / 2}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  switch -regexp -matchvar found -- $region {
    {^[a-z]+(\d)_slice$} {set tap "u_slice[lindex $found 1]"}
    {^trv\d_port$} {set tap west}
    {^(dsp|res)\d_port$} {set tap "east_[lindex $found 1]"}
    {^wb\d_port$} {set tap [expr {[um [[$inst getBBox] xMin]] < $centre_x ? "north_west" : "north_east"}]}
    {^(core_copy|reset)$} {set tap centre}
    default {set tap other}
  }
  dict lappend groups $tap [get_property $pin arrival_max_rise]
}

set figures [open [file join $reports insertion_$corner.txt] w]
puts $figures [format "%-18s %6s %8s %8s %8s %8s" "clock pin or tap" sinks min mean max spread]
set pins {}
foreach slice [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set time [get_property [get_pins $slice/core_clk] arrival_max_rise]
  lappend pins $time
  puts $figures [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f" $slice/core_clk 1 $time $time $time 0.0]
}
set all {}
foreach tap [lsort [dict keys $groups]] {
  set times [dict get $groups $tap]
  set all [concat $all $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $figures [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f" $tap [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $figures [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f" stations [llength $all] $low [mean $all] $high [expr {$high - $low}]]
set slice_registers [expr {[mean $pins] + $::env(SLICE_INSERTION_PS)}]
puts $figures [format "slice registers at %.1f ps: pin mean and %s ps inside the slice" $slice_registers $::env(SLICE_INSERTION_PS)]
puts $figures [format "stations from slice registers: mean %+.1f ps, earliest %+.1f ps, latest %+.1f ps" \
  [expr {[mean $all] - $slice_registers}] [expr {$low - $slice_registers}] [expr {$high - $slice_registers}]]
close $figures

# arrival at each cell of the H-tree, input and output, from the pin to the legs' ends
set trunk [open [file join $reports trunk_$corner.txt] w]
puts $trunk [format "%-28s %-24s %8s %8s %8s %8s" cell master x y input output]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^clock_(trunk|bar|leg|tap)_} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set cell [$block findInst $inst]
  set box [$cell getBBox]
  puts $trunk [format "%-28s %-24s %8.1f %8.1f %8.1f %8.1f" $inst [[$cell getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
    [get_property [get_pins $inst/A] arrival_max_rise] [get_property [get_pins $inst/Y] arrival_max_rise]]
}
close $trunk

report_clock_skew -include_internal_latency > [file join $reports skew_$corner.txt]
report_clock_latency -include_internal_latency >> [file join $reports skew_$corner.txt]

# timing on the tree
report_worst_slack -max -digits 1 > [file join $reports wns_$corner.txt]
report_tns -digits 1 >> [file join $reports wns_$corner.txt]
report_worst_slack -min -digits 1 >> [file join $reports wns_$corner.txt]
report_tns -min -digits 1 >> [file join $reports wns_$corner.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports setup_paths_$corner.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports hold_paths_$corner.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical_$corner.txt]
