# Slice abstract for the top level
#
# With several corners loaded, every view would take the slow corner's clock-to-output,
# which hides hold at the top, so each corner is written alone. The constraints leave
# out the input drivers, whose delay the view would otherwise count into every arc.
source [file join $::env(FLOW) common.tcl]
set ::slice_abstract_views 1
read_kit
read_db $::env(IN)
read_constraints

estimate_parasitics -placement
write_timing_model -library_name hgs_slice_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
