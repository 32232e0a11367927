# Slice abstract for the top level
#
# With several corners loaded, every view would take the slow corner's clock-to-output,
# which hides hold at the top, so each corner is written alone. The constraints leave
# out the input drivers, whose delay the view would otherwise count into every arc.
# The clock is propagated through the built tree, so the views carry its insertion.
source [file join $::env(FLOW) common.tcl]
set ::slice_abstract_views 1
set ::clock_tree_built 1
read_kit
read_db $::env(IN)
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name hgs_slice_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
# The abstract is written twice: every layer in use blocked over the slice, and the slice's
# shapes grown only to merge, from which abstract.py takes what stands outside the outline.
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT).occupied
  write_abstract_lef -bloat_factor 10 $::env(LEF_OUT).detailed
}
