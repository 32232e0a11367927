# Kit, constraints and hooks, read alike by every slice stage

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

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_kit {} {
  read_lefs
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# SS and FF in one session, for the repairs behind the clock tree. Each corner takes the
# register file's typical view, which the constraints derate.
proc read_corners {} {
  read_lefs
  define_corners ss ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_dont_use $::env(DONT_USE)
  hook constraints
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

# Cell area by unit, from the first level of the instance names.
proc unit_areas {} {
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[llength [split [$inst getName] .]] == 1} {
      set unit top
    }
    dict incr areas $unit [expr {[$master getWidth] * [$master getHeight]}]
  }
  dict map {unit area} $areas {
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
  }
}

# Cells, taps, areas and utilization (cells, taps and macros over the core), as the
# placement check counts them, fill left out. Hold buffers are the repair's, named
# holdN, with their share of the cell area.
proc stage_figures {file} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set macros 0
  set flavours {}
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
      dict incr flavours $flavour
      if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set out [open $file w]
  puts $out "cells $cells"
  puts $out "taps $taps"
  puts $out "macros $macros"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "tap_area_um2 %.1f" $tap_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $out "hold_buffers $hold_count"
  puts $out [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $out [format "hold_buffer_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  dict for {flavour count} $flavours {
    puts $out [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
  }
  close $out
}
