# hgs_slice, functional mode (ps, fF)
set slice_period 709
set slice_scan_enable 0

# Scan ports carry nothing in this mode and take the budgets of the other pins, but for
# the earliest input, which is shift mode's 0 ps. The layout is repaired in this mode
# alone, and at 15 ps it left scan_in[0] 5 ps short of hold at FF in shift mode.
set scan_input_latest 110
set scan_input_earliest 0
set scan_output_latest 60
set scan_output_hold -35

source [file join [file dirname [info script]] hgs_slice_common.sdc]
