# Kit, constraints and hooks, read alike by every stage of the top

# The layout tool's own settings stand in hook files beside its command (tools/hooks),
# so that these scripts keep to OpenROAD's commands.
proc hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# With FAST_LIBS, the session holds the slow corner and the fast one.
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
      read_liberty -corner fast $lib
    }
    return
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# The platform leaves M8 and M9 without resistance, which stops the grid analysis. They
# get the extraction rules' values. Its layer values are those of a wire of one width, which
# priced the clock trunk on M6 and M7 well above its extraction, so estimates
# are made from the extraction rules.
proc read_constraints {} {
  read_sdc $::env(SDC)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_extraction_rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  set_dont_use $::env(DONT_USE)
  hook constraints
}

# The top routes signals up to M7; the slices own M1 to M6 inside their outlines.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Writes the stage's database, and a DEF for the open tools and the sign-off command.
proc save_stage {} {
  write_db $::env(OUT)
  write_def [file rootname $::env(OUT)].def
}

# Instances whose names match any of the glob patterns.
proc insts_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# The legalizer keeps every cell that belongs to no group out of all regions. The cells that a
# repair or the clock tree leaves inside a region therefore join its group before each legalization.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $boxes {
      lassign $region x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined the region they stand in"
}

# Repeaters that a repair puts on a wire over the slices are moved straight out to the nearer
# edge of the slices' band before legalizing; the legalizer alone carries some of them hundreds
# of microns off.
proc off_slices {} {
  set block [ord::get_db_block]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set bands [$box yMin] [$box yMax]
    }
  }
  set margin [dbu 1.08]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    dict for {low high} $bands {
      if {[$box yMax] > $low && [$box yMin] < $high} {
        if {[$box yMax] - $low < $high - [$box yMin]} {
          $inst setLocation [$box xMin] [expr {$low - $margin - [$box getDY]}]
        } else {
          $inst setLocation [$box xMin] [expr {$high + $margin}]
        }
        incr moved
      }
    }
  }
  puts "off_slices: $moved cells moved off the slices"
}

# Hold repair, on the functional constraints, whose core inputs have the least delay of 30 ps in
# both modes (the sending registers' clock-to-output at FF), less INPUT_HOLD_MARGIN_PS at those
# inputs for the repair alone: sign-off read hold at such inputs about 5 ps worse than the final
# stage's own timing of the same layout (-26.5 against -21.7 ps at SS, runs top_signoff_5 and
# top_final_4). The layout flow leaves the scan enable free, so that the scan paths get their hold
# repair here too. The platform bars the delay cells (HB1xp67 to HB4xp67) with its smallest
# cells; hold repair may take them, for about twice a buffer's delay per area. The repair adds
# cells only at ends that miss; it pads none that meet hold.
#
# The north-west writeback port stations (wb0, wb2) take their clock over a wire of about 175 um
# on M7 across slice 0, with no room for a buffer. Sign-off's extraction of that wire gave the
# buffer behind it 78 ps at FF where the flow's gave 53 ps, with the same resistance and
# capacitance in total, and those stations missed hold by up to 16.4 ps at FF in sign-off while
# the flow read +6.3 ps (run top_signoff_3). Their registers get 25 ps more hold uncertainty for
# the repair alone.
proc repair_hold {} {
  set delay_cells [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  set far_clock_pins [get_pins -quiet {u_wb0_port_station.*/CLK u_wb2_port_station.*/CLK}]
  set_clock_uncertainty -hold [expr {8 + 25}] $far_clock_pins
  set core_inputs [get_ports {trv?_valid* trv?_rec* dsp?_credit dsp?_peer_up res?_valid* res?_thread* res?_data* \
    res?_peer_up wb?_credit wb?_peer_up}]
  set_input_delay {*}$::core -min [expr {30 - $::env(INPUT_HOLD_MARGIN_PS)}] $core_inputs
  repair_timing -hold
  set_input_delay {*}$::core -min 30 $core_inputs
  unset_clock_uncertainty -hold $far_clock_pins
  set_dont_use $delay_cells
}

# The gaps between the two slices of each band, as {x0 y0 x1 y1} in um
proc slice_channels {} {
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend bands [[$inst getBBox] yMin] [$inst getBBox]
    }
  }
  set channels {}
  dict for {y boxes} $bands {
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
    lappend channels [list [um [$west xMax]] [um [$west yMin]] [um [$east xMin]] [um [$west yMax]]]
  }
  return $channels
}

# Drivers of the nets across a slice's band whose loads see more than slew_ps grow through the
# buffers of cells, weakest first, until the loads see no more or the strongest is in; any other
# driver first gets the weakest beside it, as does a driver under dont_touch, such as a port's
# buffer. Such a net runs some 175 um over the slice with no room for a buffer. Sign-off's
# extraction lumps the capacitance of a long straight wire towards its far end, so that these
# nets read up to 1.75 times the slew that the flow's own extraction gives them, while nets
# under 150 um read 0.93 to 0.96 times as much on average (run top_final_20); long nets in the
# spine, mostly on M2 and M4, read less than in the flow, and buffers put on them came out worse
# (run top_final_22). Returns the counts of cells resized, buffers added, and nets left over the
# limit or whose driver is a slice or which are under dont_touch themselves.
proc long_net_repair {slew_ps cells} {
  set block [ord::get_db_block]
  set strengths [lmap name $cells { regexp -inline {x\d+} $name }]
  set bands [slice_bands]
  set resized 0
  set added 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![across_bands $net $bands]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || ![llength $loads] || [long_net_slew $loads] <= $slew_ps} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$net isDoNotTouch]} {
      incr left
      continue
    }
    if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} {
      lassign [$inst getLocation] x y
      set inst [insert_buffer -load_pins $loads -buffer_cell [get_lib_cells */[lindex $cells 0]] \
        -location [list [um $x] [um $y]] -buffer_name long_net -net_name long_net]
      set inst [$block findInst [get_full_name $inst]]
      incr added
    }
    set now [scan [regexp -inline {x(\d+)} [[$inst getMaster] getName]] x%d]
    foreach name $cells strength $strengths {
      if {[long_net_slew $loads] <= $slew_ps} {
        break
      }
      if {[scan $strength x%d] > $now} {
        replace_cell [$inst getName] [get_lib_cells */$name]
        set now [scan $strength x%d]
        incr resized
      }
    }
    if {[long_net_slew $loads] > $slew_ps} {
      incr left
    }
  }
  puts "long_net_repair: $resized resizes, $added buffers added, $left nets left"
  list $resized $added $left
}

# Whether a net's pins lie on both sides of one of the bands
proc across_bands {net bands} {
  set box [$net getTermBBox]
  foreach band $bands {
    lassign $band low high
    if {[$box yMin] < $low && [$box yMax] > $high} {
      return 1
    }
  }
  return 0
}

proc long_net_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

# The bands of slices, as {yMin yMax} in database units
proc slice_bands {} {
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set bands [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  lmap {low high} $bands { list $low $high }
}

# Signal nets that cross a slice's band run some 175 um of M7 side by side over the slice, with
# no room for a buffer. Sign-off's extraction lumps such a wire's capacitance, most of it
# coupling to its neighbours, towards the far end, and read up to 440 ps of slew at the end of
# these wires behind drivers of 20 ps (run top_final_21). Those whose loads see more than
# slew_ps get double spacing on M6 and M7 (the rule crossing_spaced), which takes a share of that
# coupling off. Given to all 2,656 such nets before routing, it overfilled global routing (27%
# of the die over its capacity); given in the final stage to the 102 nets over the limit, it
# left the detailed route of the changed nets unconverged (some 2,000 markers after 12 passes,
# run top_final_23). No stage uses it. Returns the names of the nets given the rule.
proc space_crossings {slew_ps} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule crossing_spaced] eq "NULL"} {
    create_ndr -name crossing_spaced -spacing {M6:M7 *2}
  }
  set bands [slice_bands]
  set spaced {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    if {![across_bands $net $bands]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] && [long_net_slew $loads] > $slew_ps} {
      assign_ndr -ndr crossing_spaced -net [$net getName]
      lappend spaced [$net getName]
    }
  }
  puts "space_crossings: [llength $spaced] nets across a slice's band given the rule crossing_spaced"
  return $spaced
}
