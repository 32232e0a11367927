# Static drop of the top's grid by the layout tool's own analysis, for comparing grids; not a
# sign-off figure: sign-off reads the drop with its own extraction and powers.
# The slices draw the power of their own sign-off run each (SLICE_POWER_W), the spine's cells
# that of the timing tool's default activity, and the bumps feed M9 at the points of BUMPS.
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(SLICE_POWER_W)
  }
}

# bump feed points, one source file a net
set stream [open $::env(BUMPS)]
set net {}
set points {VDD {} VSS {}}
foreach line [split [read $stream] \n] {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set net $name
  } elseif {$net ne {} && [regexp {\[\s*"M9",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $stream

set figures [open [file join $reports ir.txt] w]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set vsrc [file join $reports $net.vsrc]
  set out [open $vsrc w]
  foreach point [dict get $points $net] {
    puts $out "[lindex $point 0], [lindex $point 1], 1, $volts"
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file [file join $reports $net.csv]
  # worst drop from the instance pins' voltages
  set csv [open [file join $reports $net.csv]]
  gets $csv
  set worst 0.0
  set place {}
  set read 0
  while {[gets $csv line] >= 0} {
    incr read
    set fields [split $line ,]
    set v [lindex $fields end]
    set drop [expr {$net eq "VDD" ? 0.7 - $v : $v}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $csv
  if {!$read || ![llength [dict get $points $net]]} {
    error "ir_probe: no pin voltages or no bump points for $net"
  }
  puts $figures [format "%s worst_drop_mV %.2f sources %d at %s" $net [expr {$worst * 1000}] \
    [llength [dict get $points $net]] $place]
}
close $figures
