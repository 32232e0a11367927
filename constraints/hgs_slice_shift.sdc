# hgs_slice, scan shift mode (ps, fF)
set slice_period 10000
set slice_scan_enable 1

# The slice's chains run straight to the top's scan pins across the die, so the top takes
# 6 ns of the 10 ns period each way, its own 5 ns port budget and the spine's wires.
set scan_input_latest 6000
set scan_input_earliest 0
set scan_output_latest 6000
set scan_output_hold 0

source [file join [file dirname [info script]] hgs_slice_common.sdc]
