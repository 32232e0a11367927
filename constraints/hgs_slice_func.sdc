# hgs_slice, functional mode (ps, fF)
set slice_period 709
set slice_scan_enable 0

# Scan ports carry nothing in this mode and take the budgets of the other pins.
set scan_input_latest 110
set scan_input_earliest 15
set scan_output_latest 60
set scan_output_hold -35

source [file join [file dirname [info script]] hgs_slice_common.sdc]
