# Flat timing of the top with its slices as netlists, one mode and one corner a run
foreach name {LIBS SLICE_NETLIST TOP_NETLIST TOP_SPEF SLICE_SPEF SDC MODE CORNER REPORTS} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}
set reports $::env(REPORTS)
set run $::env(MODE)_$::env(CORNER)
file mkdir $reports

# netlists, linked from Liberty alone, so that each slice is its netlist and never its view
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hgs_top
set slices [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "hgs_slice" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] slice instances in the top, not 4"
}

# parasitics: the top's, then each slice's under its instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# constraints of the mode, with the clock tree built, so that the port budgets count from the
# registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The register files have only a typical view. The slice's constraints give them 10% each way,
# and the top's, which see a slice as a block, do not name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# slack
set summary [open [file join $reports $run.txt] w]
puts $summary "mode $::env(MODE)"
puts $summary "corner $::env(CORNER)"
close $summary
report_worst_slack -max -digits 1 >> [file join $reports $run.txt]
report_tns -max -digits 1 >> [file join $reports $run.txt]
report_worst_slack -min -digits 1 >> [file join $reports $run.txt]
report_tns -min -digits 1 >> [file join $reports $run.txt]

# Drivers without parasitics count only where their net has a load: unread inputs and
# unconnected outputs (a full adder's carry, a dangling buffer) have no wire to estimate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no parasitic annotation counts"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  set loads [expr {$net eq "" ? {} : [concat \
    [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$object eq "" || [llength $loads]} {
    lappend loaded $name
  }
}
set summary [open [file join $reports $run.txt] a]
puts $summary "unannotated drivers $unannotated, with loads [llength $loaded] [lrange $loaded 0 4]"
puts $summary "partially annotated drivers $partial"
close $summary
report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -no_line_splits \
  -digits 1 > [file join $reports ${run}_setup_ends.txt]
report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -no_line_splits \
  -digits 1 > [file join $reports ${run}_hold_ends.txt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports ${run}_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports ${run}_hold_paths.txt]

# clock arrivals, early and late, at the corner pin, the slice clock pins, every register of
# core_clk and every register file clock pin
if {[info exists ::env(CLOCKS)]} {
  set out [open [file join $reports clock_$::env(CORNER).tsv] w]
  puts $out "kind\tlevel\trole\tpin\tearly\tlate"

  proc arrival_line {out kind level role pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat timing: no rising arrival of core_clk at [get_full_name $pin]"
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $kind $level $role [get_full_name $pin] $early $late]
  }

  arrival_line $out clock_port top - [get_ports core_clk]
  foreach slice $slices {
    arrival_line $out slice_pin $slice - [get_pins $slice/core_clk]
  }

  # A slice's port registers take its inputs and drive its outputs, scan aside.
  set port_registers {}
  set receiving {}
  set sending {}
  foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
      set port [file tail [get_full_name $pin]]
      if {[regexp {^(core_clk|scan_)} $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      lappend receiving $pin
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[get_property $pin direction] eq "input"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        lappend sending [get_cells -of_objects $pin]
      }
    }
  }

  # worst hold slack of each class of path across the slices' edges and at the top's ports
  set register_file_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
    -filter "direction == input"]
  set register_file_inputs [lsearch -all -inline -not -regexp [lmap pin $register_file_inputs {get_full_name $pin}] {clk$}]
  set classes [list \
    station_to_slice_port_register [list -to $receiving] \
    slice_port_register_to_station [list -from $sending -to [get_cells {u_*_slice_station.*}]] \
    register_file_inputs [list -to [get_pins $register_file_inputs]] \
    core_inputs_to_port_stations [list -from [get_ports {trv?_valid* trv?_rec* dsp?_credit dsp?_peer_up res?_valid* res?_thread* res?_data* \
      res?_peer_up wb?_credit wb?_peer_up}] -to [get_cells {u_*_port_station.*}]] \
    port_stations_to_core_outputs [list -from [get_cells {u_*_port_station.*}] -to [get_ports {trv?_ready dsp?_valid* dsp?_rec* dsp?_first* dsp?_up \
      res?_credit res?_up wb?_valid wb?_warp* wb?_beat* wb?_data* wb?_up}]]]
  set classes_out [open [file join $reports ${run}_hold_classes.tsv] w]
  puts $classes_out "class\tends\tworst_ps"
  foreach {class filter} $classes {
    set ends [find_timing_paths -path_delay min {*}$filter -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "flat timing: no path of class $class"
    }
    puts $classes_out [format "%s\t%d\t%.1f" $class [llength $ends] [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
  close $classes_out

  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set level [expr {[regexp {^(u_slice\d)/} $name -> owner] ? $owner : "top"}]
    if {[string match fakeregfile* $master]} {
      continue
    } elseif {[dict exists $port_registers $name]} {
      set role port_register
    } elseif {[regexp {^u_[a-z]+(\d)_(port|slice)_station\.} $name -> index kind]} {
      set role ${kind}_station_$index
    } else {
      set role -
    }
    arrival_line $out flop $level $role $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    if {![regexp {^(u_slice\d)/} [get_full_name $cell] -> level]} {
      error "flat timing: register file [get_full_name $cell] outside the slices"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {clk$} [file tail [get_full_name $pin]]]} {
        arrival_line $out register_file $level - $pin
      }
    }
  }
  close $out
}
