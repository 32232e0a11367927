# Scan: flops swapped for their scan twins after the floorplan, chains stitched by
# location after the first global placement

# The kit's only rising-edge scan flop is SDFHx1 to x4, which matches DFFHQNx1 to x3
# pin for pin (CLK, D, QN) and adds SE and SI. It has only QN, so every chain inverts
# at each flop.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin SDFHx${size}_ASAP7_75t_$flavour"
  }
  return $twin
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc is_supply {iterm} {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

# Removes a tie cell or buffer whose outputs drive nothing, and then its drivers alike.
proc remove_unloaded {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $iterm]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        lappend other [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![is_supply $iterm]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $other]} {
    error "scan: [llength $other] flops have no scan twin, such as [lindex $other 0]"
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Names of flops that must not end a chain: the first stage of a synchronizer, whose
# input is asynchronous to the shift clock in capture.
proc scan_no_end {name} {
  regexp {(^|\.)stage1(_reg)?(\[\d+\])?(\$\S*)?$} $name
}

# Orders the scan flops along a serpentine over horizontal bands, and cuts the order
# into chains of equal length, so that each chain covers one compact stretch of the
# slice and each hop is short.
proc scan_stitch {chains band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {int([um $y] / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap item [lrange $flops $first $last] { lindex $item 2 }]

    # The chain must not end on a synchronizer's first stage.
    set end [lindex $members end]
    if {[scan_no_end [$end getName]]} {
      set members [concat [lrange $members 0 end-2] [list $end [lindex $members end-1]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The scan output port takes a buffer from the last flop, and the RTL's tie cell
    # that held it low goes once it drives nothing.
    set output [port_net "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
    set tap [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$tap findITerm A] connect $previous
    [$tap findITerm Y] connect $output
    lassign [[lindex $members end] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# The scan enable's tree: its sinks, levels of buffers and largest fan-out of a net.
proc scan_enable_tree {} {
  set nets [list [port_net scan_en]]
  set levels 0
  set sinks 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    if {[llength $next]} {
      incr levels
    }
  }
  return [list $sinks $levels $widest]
}
