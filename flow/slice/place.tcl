# Slice placement and its timing at SS
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) scan.tcl]
read_kit
read_db $::env(IN)
read_constraints
set block [ord::get_db_block]
set reports $::env(REPORTS)

# global placement, which also places the scan flops for stitching
global_placement -timing_driven -density 0.70

# Eight chains onto scan_in[7:0] and scan_out[7:0], cut from a serpentine over 5 um
# bands. Each hop joins neighbours, so the legal placement below takes the new nets
# as they are.
scan_stitch 8 5.0

# ports and repair
# Every switching port gets a buffer of its own, and scan_en gets a buffer tree from
# the fan-out limit.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair on the placement, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
hook placed

# timing at SS, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file join $reports setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports hold.txt]
report_tns -digits 1 > [file join $reports summary.txt]
report_wns -digits 1 >> [file join $reports summary.txt]
report_worst_slack -max -digits 1 >> [file join $reports summary.txt]
report_worst_slack -min -digits 1 >> [file join $reports summary.txt]
report_checks -path_delay max -to [get_pins */ENA] -group_path_count 5 -digits 1 > [file join $reports gating.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]
report_design_area >> [file join $reports summary.txt]

stage_figures [file join $reports figures.txt]

# scan enable tree
lassign [scan_enable_tree] sinks levels widest
set scan [open [file join $reports scan.txt] w]
puts $scan "scan_en: $sinks sinks behind $levels levels of buffers, at most $widest loads on a net"
close $scan

# congestion estimate from a global route
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]

save_stage
