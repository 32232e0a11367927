# hgs_slice, constraints shared by the modes (ps, fF); a mode file sets slice_period,
# slice_scan_enable and the scan budgets, then sources this file

# Port budgets
#
# Every slice pin faces a spine station register placed next to it, and every slice
# input lands in a port register and every output leaves from one. The budgets count
# from the mean clock arrival at the slice's port registers, and the station registers
# are held within 25 ps of them at SS and at FF (the plan's working target).
#
# inputs, latest:   25 station clock offset + 76 station clock-to-output (DFFHQNx1 LVT
#                   at SS, 30 ps clock slew) + 5 wire to the pin + 4 derate = 110
# inputs, earliest: 41 station clock-to-output at FF - 25 offset - 2 derate = 15
# outputs, latest:  25 offset + 20 station setup at SS + 5 wire + 5 derate and slew = 60
# outputs, hold:    the station may clock 25 ps after the slice and holds 10 ps at FF,
#                   so data must not change for 35 ps after the edge: -35
#
# The BUFx4 driver model adds its own delay on top of the input budget. The scan budgets
# of shift mode are set by the mode file.
set input_latest 110
set input_earliest 15
set output_latest 60
set output_hold -35

# core clock
create_clock -name core_clk -period $slice_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan enable
if {![info exists ::env(HGS_SCAN_FREE)]} {
  # Held at the mode's value, so that capture and shift are timed apart. The layout flow
  # sets HGS_SCAN_FREE to leave it free, so that shift paths get hold repair too.
  set_case_analysis $slice_scan_enable [get_ports scan_en]
}

# drivers and loads
# The abstract's timing views are written without the driver, because the view would
# count the driver's delay into every arc (slice_abstract_views is set by that session).
if {![info exists ::slice_abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# design rules
# The slew limit stays under the cells' own 320 ps. At 120 ps the placement spent 7%
# more cell area on buffers for no setup slack (Slice, second placement).
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset and configuration, from the spine
set_input_delay {*}$core -max $input_latest [get_ports {rst_n cfg_*}]
set_input_delay {*}$core -min $input_earliest [get_ports {rst_n cfg_*}]

# events, to the register file's counters
set_output_delay {*}$core -max $output_latest [get_ports ev_*]
set_output_delay {*}$core -min $output_hold [get_ports ev_*]

# traversal
set_input_delay {*}$core -max $input_latest [get_ports {trv_valid* trv_rec*}]
set_input_delay {*}$core -min $input_earliest [get_ports {trv_valid* trv_rec*}]
set_output_delay {*}$core -max $output_latest [get_ports trv_ready]
set_output_delay {*}$core -min $output_hold [get_ports trv_ready]

# dispatch
set_output_delay {*}$core -max $output_latest [get_ports {dsp_valid* dsp_rec* dsp_first* dsp_up}]
set_output_delay {*}$core -min $output_hold [get_ports {dsp_valid* dsp_rec* dsp_first* dsp_up}]
set_input_delay {*}$core -max $input_latest [get_ports {dsp_credit dsp_peer_up}]
set_input_delay {*}$core -min $input_earliest [get_ports {dsp_credit dsp_peer_up}]

# results
set_input_delay {*}$core -max $input_latest [get_ports {res_valid* res_thread* res_data* res_peer_up}]
set_input_delay {*}$core -min $input_earliest [get_ports {res_valid* res_thread* res_data* res_peer_up}]
set_output_delay {*}$core -max $output_latest [get_ports {res_credit res_up}]
set_output_delay {*}$core -min $output_hold [get_ports {res_credit res_up}]

# writeback
set_output_delay {*}$core -max $output_latest [get_ports {wb_valid wb_warp* wb_beat* wb_data* wb_up}]
set_output_delay {*}$core -min $output_hold [get_ports {wb_valid wb_warp* wb_beat* wb_data* wb_up}]
set_input_delay {*}$core -max $input_latest [get_ports {wb_credit wb_peer_up}]
set_input_delay {*}$core -min $input_earliest [get_ports {wb_credit wb_peer_up}]

# scan
set_input_delay {*}$core -max $scan_input_latest [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min $scan_input_earliest [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_output_latest [get_ports scan_out*]
set_output_delay {*}$core -min $scan_output_hold [get_ports scan_out*]
