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

# Before the clock tree is built, the view takes the plan's insertion budget from the
# clock pin to the flops, so that the top level times its stations against the
# slice's port registers as they will be clocked.
if {[info exists ::env(CLOCK_BUDGET_PS)]} {
  set_clock_latency $::env(CLOCK_BUDGET_PS) [get_clocks core_clk]
}

estimate_parasitics -placement
write_timing_model -library_name hgs_slice_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
