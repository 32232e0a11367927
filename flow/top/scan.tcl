# Scan flops and chains of the top's own registers

# Scan twin of a plain flop of the kit (DFFHQNxN to SDFHxN, same Vt), or "".
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every plain flop becomes its scan twin under the same name, with its enable on scan_en.
# The kit's scan flop has two more pins than the plain one, so the instance is made anew.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set scan [odb::dbInst_create $block $twin "$name.scan_twin"]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan_swap: $count flops"
  return $count
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# Chains by location: each clock domain's scan flops in a serpentine over rows of the given
# height, cut into the domain's chains of equal length, from scan_in[c] to scan_out[c].
# A chain never ends on a synchronizer's first stage.
proc scan_stitch {domains row_height report} {
  set block [ord::get_db_block]
  set roots {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
      dict set roots $clock_net [clock_root $clock_net]
    }
    dict lappend flops [dict get $roots $clock_net] $inst
  }
  set out [open $report w]
  puts $out "chain\tclock\tflops\tfirst\tlast"
  dict for {clock chains} $domains {
    if {![dict exists $flops $clock]} {
      error "scan_stitch: no scan flops on $clock"
    }
    set ranked {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {int([um $y] / $row_height)}]
      set along [expr {$row % 2 ? -[um $x] : [um $x]}]
      lappend ranked [list $row $along $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {lindex $item 2}]
    set total [llength $order]
    set count [llength $chains]
    set start 0
    foreach chain $chains {
      set end [expr {($start + $total / $count + ([lsearch $chains $chain] < $total % $count)) - 1}]
      set members [lrange $order $start $end]
      set last [lindex $members end]
      if {[string match *stage1* [$last getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-1] end-1 $last]
      }
      stitch_chain $chain $members
      puts $out "$chain\t$clock\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
      set start [expr {$end + 1}]
    }
  }
  close $out
}

proc stitch_chain {chain members} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  join_scan_out $chain $previous
}

# Chains 0 to 31 run through the slices: chain 8s+k enters slice s at scan_in[k] (wired in the
# RTL) and leaves at its scan_out[k], which is joined here to the top's scan_out[8s+k].
proc scan_through_slices {report} {
  set block [ord::get_db_block]
  set out [open $report a]
  for {set chain 0} {$chain < 32} {incr chain} {
    set slice [$block findInst "u_slice[expr {$chain / 8}]"]
    set pin [$slice findITerm "scan_out\[[expr {$chain % 8}]\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "slice_scan_out_$chain"]
      $pin connect $net
    }
    join_scan_out $chain $net
    puts $out "$chain\tcore_clk\tslice\t[$slice getName]/scan_in\[[expr {$chain % 8}]\]\t[$slice getName]/scan_out\[[expr {$chain % 8}]\]"
  }
  close $out
}

# Moves the top's scan_out[chain] from its tie cell to the given net.
proc join_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
