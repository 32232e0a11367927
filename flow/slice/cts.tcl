# Slice clock tree, and setup and hold repair at SS and FF behind it
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) clock.tcl]
read_corners
read_db $::env(IN)
read_constraints
set block [ord::get_db_block]
set reports $::env(REPORTS)

# tree
# LVT buffers, priced on M5, where the trunks are routed, and not at the platform's
# average clock wire, which is nearer M2.
#
# The register files stay on the register tree and are clocked 30 ps ahead of the flops,
# which gives their 50 ps of input hold and adds to the read path's time. A latency of
# -30 ps on their clock pins asks the tree builder for that lead, and it takes the
# latency off once the lead is built. Hanging them on the built tree instead, each
# through a buffer of its own, loaded the tree nets that fed them: 8 ps of lead, the
# latest flop 16 ps later and port registers 31 ps from their mean (Slice, first clock
# tree).
set lead 30.0
set register_file_clocks {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend register_file_clocks [timer_pin $iterm]
  }
}
puts "clock: [llength $register_file_clocks] register file clock pins led by $lead ps"
set_clock_latency -$lead $register_file_clocks
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M5-M6
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  {*}$clock_tree_options

# Fixed delay at the clock root, between the clock pin and the tree's root buffer, so that
# insertion inside the slice meets the Plan's budget (Plan, Clock). The builder makes the
# tree as fast as it can, and no option of it aims at a latency.
set root_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] -> pin_x pin_y
foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
  set index [incr root_delays]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_root_delay_$index]
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_root_$index]
  $output setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $root_net
  [$inst findITerm Y] connect $output
}
puts "clock: [llength $::env(CLOCK_ROOT_DELAY_CELLS)] delay cells at the clock root"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# port budgets from the built tree
# With the tree in place the constraints count the port delays from the registers'
# mean arrival at each corner.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > [file join $reports before_repair.txt]
report_worst_slack -min -digits 1 >> [file join $reports before_repair.txt]
report_tns -digits 1 >> [file join $reports before_repair.txt]

# setup and hold repair, both corners at once
# Hold keeps 5 ps in hand for extraction, which reads some short paths faster than the
# placement estimate.
repair_design
repair_timing -setup
report_checks -path_delay min -group_path_count 100000 -slack_max 5 -format end -digits 1 \
  > [file join $reports hold_ends_before.txt]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports at SS and FF
estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $reports setup_$corner.txt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > [file join $reports hold_$corner.txt]
}
report_tns -digits 1 > [file join $reports summary.txt]
report_wns -digits 1 >> [file join $reports summary.txt]
report_worst_slack -max -digits 1 >> [file join $reports summary.txt]
report_worst_slack -min -digits 1 >> [file join $reports summary.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]
report_clock_skew -digits 1 > [file join $reports skew.txt]
report_clock_skew -hold -digits 1 >> [file join $reports skew.txt]
report_clock_latency -digits 1 >> [file join $reports skew.txt]
report_design_area >> [file join $reports summary.txt]

stage_figures [file join $reports figures.txt]
clock_report [file join $reports clock.txt]

save_stage
