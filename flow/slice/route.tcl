# Slice routing, fill, and the routed timing at SS and FF
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) clock.tcl]
set ::clock_tree_built 1
read_corners
read_db $::env(IN)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# register file pin strips
# The router reached some of the register files' M4 pins with a via from M5 inside the
# pin, whose M4 patch then came within the end-of-line rules of the macro's supply rails,
# which end 48 nm inside its edge (Slice, first routing). M5 is blocked over each pin
# strip, 0.1 um deep, so that the pins are entered along their M4 tracks from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm getBBox
  }]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set macro_box [$inst getBBox]
  if {$x_min - [$macro_box xMin] < [$macro_box xMax] - $x_max} {
    set x_max [expr {[$macro_box xMin] + [dbu 0.1]}]
  } else {
    set x_min [expr {[$macro_box xMax] - [dbu 0.1]}]
  }
  lappend pin_strips [odb::dbObstruction_create $block $m5 $x_min $y_min $x_max $y_max]
}

# global route
# The slice routes M2 to M6 and its clock trunks on M5 and M6, under the top's M7. M1
# serves only to reach the cells' pins.
set_routing_layers -signal M2-M6 -clock M5-M6
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# repair on the global routes
# Hold keeps 10 ps in hand: at 5, scan shift paths between the ingress entries' gated branches
# came out of extraction 2.4 ps short at FF, once the clock root's delay cell had moved the
# repairs (run slice_route_6).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > [file join $reports global_route.txt]
report_worst_slack -min -digits 1 >> [file join $reports global_route.txt]
report_tns -digits 1 >> [file join $reports global_route.txt]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# fill
# Decaps and fillers go in before detailed routing, which then sees their first metal.
# The half-density keep-outs at the register files' pin edges served placement alone,
# and go first: left empty, they cut the rows' n-wells in channel A, whose middle then
# reached no tap (267 wells, Slice routed on the corrected outline).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# A gap takes fill of its neighbours' threshold voltage, so each flavour has its own.
set fill {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc [file join $reports drc.rpt] -verbose 1
hook routed

# The blockages served the router only. Left in, the M5 supply straps that cross them
# read as shorts.
foreach strip $pin_strips {
  odb::dbObstruction_destroy $strip
}
set drc [open [file join $reports drc.rpt]]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
set figures [open [file join $reports route.txt] w]
puts $figures "router_violations $violations"
puts $figures "antenna_violations $antennas"
close $figures

# The database and DEF are written before extraction, which drops the router's patches.
# A route with violations left stops the flow here, with its DEF and report kept.
save_stage
write_verilog [file rootname $::env(OUT)].v
if {$violations || $antennas} {
  error "routing: $violations router violations and $antennas antenna violations left"
}

# routed timing, extracted, at SS and FF
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef [file rootname $::env(OUT)].spef
read_spef [file rootname $::env(OUT)].spef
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
report_design_area >> [file join $reports summary.txt]
stage_figures [file join $reports figures.txt]
clock_report [file join $reports clock.txt]
