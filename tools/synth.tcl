# gatesyn script for a level of bayberry-hgs; tools.mk sets the SYNTH_* variables
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# libraries: SS cells of every Vt first (the first sets ps and fF), macros last
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin, the scan flops themselves and clock gates are barred.
# Scan flops are swapped in after the floorplan, and clock gates stand only where
# the RTL instantiates its wrapper.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, uninverted, so that the sign-off structure check and
# the equivalence checker can pair every one with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# synchronous resets, for the power-up rules
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Units keep their names on every cell, while logic is still optimised across them.
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_MIN_SIZE)

read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $out
