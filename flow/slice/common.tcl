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

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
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
