# Standalone constraints of one level, mode and corner, from the project's constraints evaluated
# on the routed database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
read_spef $::env(SPEF)

# The layout stages leave scan_en free of its case analysis; the hand-off holds it at the mode's
# value, as sign-off does.
unset -nocomplain ::env(HGS_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# constraints as the timer holds them, kept beside the log
set evaluated [file join $::env(REPORTS) [file rootname [file tail $::env(OUT)]]_evaluated.sdc]
write_sdc -digits 4 $evaluated
set stream [open $evaluated]
set text [regsub -all {\\\n\s*} [read $stream] " "]
close $stream

# Port delays against a reference register become numbers against the clock port: the register's
# arrival is added to an input delay and taken from an output delay, late where it launches
# (input -max, output -min) and early where it captures (input -min, output -max), as the timer
# takes it.
set references {}
set commands {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command delay options reference ports]} {
    if {[string match "*-clock_fall*" $options]} {
      error "handoff sdc: a falling-edge port delay against $reference has no rule here: $line"
    }
    if {![dict exists $references $reference]} {
      set pin [get_pins $reference]
      regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
      dict set references $reference [list $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    lassign [dict get $references $reference] clock early late
    set sides {}
    foreach side {-min -max} {
      if {[regexp "(^| )${side}( |\$)" $options]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {-min -max}
      append options " -add_delay"
    }
    foreach side $sides {
      set launch [expr {($command eq "set_input_delay") == ($side eq "-max")}]
      set arrival [expr {$launch ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set rest [regsub -all {(^| )-(min|max)( |$)} $options " "]
      lappend commands [format "%s %.3f %s %s %s" $command $value [string trim $rest] $side $ports]
    }
    continue
  }
  lappend commands $line
}

# one command for all ports that take the same constraint
set heads {}
set groups {}
foreach command $commands {
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
    if {![dict exists $groups $head]} {
      lappend heads [list group $head]
    }
    dict lappend groups $head $port
  } else {
    lappend heads [list line $command]
  }
}

set block [ord::get_db_block]
set stream [open $::env(OUT) w]
puts $stream "# [$block getName], mode $::env(MODE), corner $::env(CORNER) (ps, fF)"
puts $stream "#"
puts $stream "# Written by [info script] from $::env(SDC), evaluated on the routed database"
puts $stream "# $::env(IN) ([clock format [file mtime $::env(IN)] -format {%Y-%m-%d %H:%M}]) with its parasitics"
puts $stream "# $::env(SPEF) and the [string toupper $::env(CORNER)] Liberty."
puts $stream "#"
puts $stream "# Port delays count from the clock edge at the clock port. The project's port budgets count"
puts $stream "# from the register nearest the mean clock arrival, whose arrival at this corner is added to"
puts $stream "# each input delay and taken from each output delay: the late one for input -max and output"
puts $stream "# -min, the early one for input -min and output -max."
dict for {reference times} $references {
  lassign $times clock early late
  puts $stream [format "#   %s: %s, early %.3f ps, late %.3f ps" $clock $reference $early $late]
}
puts $stream "# The timer credits an output path with the clock path that its register shares with the"
puts $stream "# reference register. These numbers carry no such credit, so an output can show less slack"
puts $stream "# here than in the project's own timing, by up to the early and late difference on that path."
puts $stream ""
foreach entry $heads {
  lassign $entry kind text
  if {$kind eq "line"} {
    puts $stream $text
  } else {
    set lines {}
    set line ""
    foreach port [dict get $groups $text] {
      if {[string length $line] > 90} {
        lappend lines $line
        set line ""
      }
      append line " " [list $port]
    }
    lappend lines $line
    puts $stream "$text \[get_ports {[string trim [join $lines " \\\n   "]]}\]"
  }
}
close $stream
puts "handoff sdc: $::env(OUT), [llength $commands] commands, [dict size $references] reference registers"
