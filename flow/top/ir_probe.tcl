# Static drop of the top's grid by the layout tool's own analysis, for comparing grids; not a
# sign-off figure: sign-off reads the drop with its own extraction and powers.
# The slices draw the power of their own sign-off run each (SLICE_POWER_W), the spine's cells
# that of the timing tool's default activity, and the bumps feed M9 at the points of BUMPS.
source [file join $::env(FLOW) common.tcl]
read_kit
read_db $::env(IN)
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS)
file mkdir $reports

# M8 and M9 at the sheet resistance that sign-off gives them (0.4 ohm a square), above the
# extraction rules' values that the timing steps take
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(SLICE_POWER_W)
  }
}

# bump feed points, one source file a net, each a 2 um square as wide as the M9 straps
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
set source_size 2.0

proc solve {net volts tag} {
  global points reports source_size
  set vsrc [file join $reports $net.vsrc]
  set out [open $vsrc w]
  foreach point [dict get $points $net] {
    puts $out "[lindex $point 0], [lindex $point 1], $source_size, $volts"
  }
  close $out
  if {![llength [dict get $points $net]]} {
    error "ir_probe: no bump points for $net"
  }
  set csv_name [file join $reports $net.$tag.csv]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv_name

  # worst drop of the slices and of the other cells, from the instance pins' voltages
  set worst {slice {0.0 {}} cell {0.0 {}}}
  set csv [open $csv_name]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net eq "VDD" ? $volts - [lindex $fields end] : [lindex $fields end]}]
    set kind [expr {[string match u_slice* [lindex $fields 0]] ? "slice" : "cell"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop [lrange $fields 0 end-1]]
    }
  }
  close $csv
  return $worst
}

# cells, with the slices' current spread over their pins
set figures {}
foreach {net volts} {VDD 0.7 VSS 0.0} {
  dict set figures $net cell [dict get [solve $net $volts spread] cell]
}

# Slices as sign-off joins them: each M6 supply pin takes the slice's current at its centre and
# at both ends, all three held at one voltage. The tool spreads a block's current over its pin
# metal instead, which read 18 to 67% of sign-off's drop at the slices (run top_signoff_9). So the
# pins' straps become wires of the net, and a run-time copy of the abstract keeps one M5 pin on
# M5 bars that join those points through V5 vias; M5 and V5 then get no resistance, and the
# spine's cells are read from the solution above.
set master [[ord::get_db] findMaster hgs_slice]
set straps {}
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$master getWidth] / 2} {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set centre_x [um [expr {[$master getWidth] / 2}]]
set rows [dict get $straps VDD]
set middle_y [um [lindex [lindex $rows [expr {[llength $rows] / 2}]] 1]]
set stream [open [lindex $::env(MACRO_LEFS) 0]]
set text [read $stream]
close $stream
set joined [file join $reports hgs_slice_joined.lef]
set pin "PORT\n      LAYER M5 ;\n        RECT [expr {$centre_x - 0.06}] [expr {$middle_y + 0.1}] [expr {$centre_x + 0.06}] [expr {$middle_y + 0.2}] ;\n    END"
regsub {MACRO hgs_slice\M} $text {MACRO hgs_slice_joined} text
regsub {END hgs_slice\M} $text {END hgs_slice_joined} text
foreach name {VDD VSS} {
  regsub "(PIN $name\\s.*?USE \\w+ ;\\s*)PORT.*?(END $name)" $text "\\1$pin\n  \\2" text
}
set out [open $joined w]
puts $out $text
close $out
read_lef $joined
set joined_master [[ord::get_db] findMaster hgs_slice_joined]

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "M5"} {
    set via56 $via
  }
}
set half [dbu 0.06]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set transform [$inst getTransform]
  $inst swapMaster $joined_master
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set ys {}
    foreach strap [dict get $straps $name] {
      set rect [odb::Rect]
      $rect init {*}$strap
      $transform apply $rect
      odb::dbSBox_create $swire $m6 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set xs [list [expr {[$rect xMin] + $half}] [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {[$rect xMax] - $half}]]
      foreach x $xs {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
      }
      lappend ys $y
    }
    set low [expr {[tcl::mathfunc::min {*}$ys] - $half}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $half}]
    foreach x $xs {
      odb::dbSBox_create $swire $m5 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
    }
    odb::dbSBox_create $swire $m5 [lindex $xs 0] $low [lindex $xs 2] [expr {$low + 2 * $half}] STRIPE
  }
}
$m5 setResistance 1e-6
[$tech findLayer V5] setResistance 1e-6

set report [open [file join $reports ir.txt] w]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  dict set figures $net slice [dict get [solve $net $volts joined] slice]
  foreach kind {slice cell} {
    lassign [dict get $figures $net $kind] drop place
    puts $report [format "%s %s worst_drop_mV %.2f at %s" $net $kind [expr {$drop * 1000}] $place]
  }
}
close $report
