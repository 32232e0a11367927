# Clock arrivals at the registers and register files, for the tree and its reports

# Timer pin of a database pin.
proc timer_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising-edge arrival of core_clk at a pin, midway between early and late, in ps.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the flops, of the register files and of the port registers: the flops
# that the slice's inputs reach first and that drive its outputs, scan aside.
proc clock_sinks {} {
  set flops {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
      lappend macros $pin
    } elseif {![string match ICG* $master]} {
      lappend flops $pin
    }
  }
  set ports {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|scan_)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_}]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set ports [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set ports [get_full_name $cell] 1
      }
    }
  }
  set port_pins [lmap name [dict keys $ports] { get_pins "$name/CLK" }]
  list $flops $macros $port_pins
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Insertion to the flops and register files, skew and the port registers' offsets from
# their mean, at each corner, in ps, written to file.
proc clock_report {file} {
  lassign [clock_sinks] flops macros ports
  set out [open $file w]
  puts $out [format "sinks: %d flops, %d register file clock pins, %d port registers" \
    [llength $flops] [llength $macros] [llength $ports]]
  foreach corner {ss ff} {
    set flop_times [lmap pin $flops { pin_arrival $pin $corner }]
    set macro_times [lmap pin $macros { pin_arrival $pin $corner }]
    set port_times [lmap pin $ports { pin_arrival $pin $corner }]
    lassign [spread $flop_times] low mean high
    puts $out [format "%s flops min %.1f mean %.1f max %.1f skew %.1f" $corner $low $mean $high [expr {$high - $low}]]
    lassign [spread $macro_times] macro_low macro_mean macro_high
    puts $out [format "%s register_files min %.1f mean %.1f max %.1f lead %.1f" $corner \
      $macro_low $macro_mean $macro_high [expr {$mean - $macro_mean}]]
    lassign [spread $port_times] port_low port_mean port_high
    puts $out [format "%s port_registers min %.1f mean %.1f max %.1f offset %.1f" $corner \
      $port_low $port_mean $port_high [expr {max($port_high - $port_mean, $port_mean - $port_low)}]]
    puts $out [format "%s all_sinks skew %.1f" $corner \
      [expr {max($high, $macro_high) - min($low, $macro_low)}]]
  }
  close $out
}
