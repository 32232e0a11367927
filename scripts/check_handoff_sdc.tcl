# Hand-off constraints read alone on the routed design
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LIBS IN SDC} {
  if {![info exists ::env($name)]} {
    error "handoff sdc check: $name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIBS) $::env(IN) $::env(SDC)] {
  if {![file readable $file]} {
    error "handoff sdc check: cannot read $file"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)

# Every message between the two marks comes from the constraints, and the judge fails on any
# warning there.
puts "handoff sdc check: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "handoff sdc check: read_sdc stopped: $message"
  exit 1
}
puts "handoff sdc check: read $::env(SDC)"

puts "handoff sdc check: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "handoff sdc check: ports [llength [get_ports *]]"
