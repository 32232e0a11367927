# hgs_top, scan shift mode (ps, fF)

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register-file clock, asynchronous to core_clk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held high for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# core reset
set_input_delay {*}$core -max 320 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# traversal, west edge
set_input_delay {*}$core -max 320 [get_ports {trv?_valid* trv?_rec*}]
set_input_delay {*}$core -min 30 [get_ports {trv?_valid* trv?_rec*}]
set_output_delay {*}$core -max 355 [get_ports trv?_ready]
set_output_delay {*}$core -min 0 [get_ports trv?_ready]

# dispatch, east edge
set_output_delay {*}$core -max 355 [get_ports {dsp?_valid* dsp?_rec* dsp?_first* dsp?_up}]
set_output_delay {*}$core -min 0 [get_ports {dsp?_valid* dsp?_rec* dsp?_first* dsp?_up}]
set_input_delay {*}$core -max 280 [get_ports {dsp?_credit dsp?_peer_up}]
set_input_delay {*}$core -min 30 [get_ports {dsp?_credit dsp?_peer_up}]

# results, east edge
set_input_delay {*}$core -max 280 [get_ports {res?_valid* res?_thread* res?_data* res?_peer_up}]
set_input_delay {*}$core -min 30 [get_ports {res?_valid* res?_thread* res?_data* res?_peer_up}]
set_output_delay {*}$core -max 355 [get_ports {res?_credit res?_up}]
set_output_delay {*}$core -min 0 [get_ports {res?_credit res?_up}]

# writeback, north edge
set_output_delay {*}$core -max 355 [get_ports {wb?_valid wb?_warp* wb?_beat* wb?_data* wb?_up}]
set_output_delay {*}$core -min 0 [get_ports {wb?_valid wb?_warp* wb?_beat* wb?_data* wb?_up}]
set_input_delay {*}$core -max 320 [get_ports {wb?_credit wb?_peer_up}]
set_input_delay {*}$core -min 30 [get_ports {wb?_credit wb?_peer_up}]

# AHB-Lite and its reset, south edge, half the hclk period each way
set_input_delay {*}$fabric -max 1250 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp*}]

# scan ports, half the shift period each way; chains 0 to 40 shift on core_clk and chain 41 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 40} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 320 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 5000 [get_ports {scan_in[41]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[41]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[41]}]

# Crossings between hclk and core_clk. Each is bounded to one core period, without the
# clocks' latencies, and has no hold check, since the receiving side samples it only through
# a synchronizer or once a synchronized qualifier says that it is stable.

# copy_req into the core domain: synchronizer u_csr_core.u_req_sync
set_max_delay 709 -ignore_clock_latency -from [get_cells u_regs.copy_req*] -to [get_cells u_csr_core.u_req_sync.stage1*]
set_false_path -hold -from [get_cells u_regs.copy_req*] -to [get_cells u_csr_core.u_req_sync.stage1*]

# copy_ack back to hclk: synchronizer u_regs.u_ack_sync
set_max_delay 709 -ignore_clock_latency -from [get_cells u_csr_core.copy_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_csr_core.copy_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]

# core-in-reset flag to hclk: synchronizer u_regs.u_core_reset_sync
set_max_delay 709 -ignore_clock_latency -from [get_cells u_csr_core.core_in_reset*] -to [get_cells u_regs.u_core_reset_sync.stage1*]
set_false_path -hold -from [get_cells u_csr_core.core_in_reset*] -to [get_cells u_regs.u_core_reset_sync.stage1*]

# Send copy of the configuration and error clears: held on hclk while copy_req is high, and
# loaded in the core domain only on capture, the rise of copy_req out of u_req_sync
set send_copy [get_cells {u_regs.copy_enable* u_regs.copy_flush_cycles* u_regs.copy_res_credits* u_regs.copy_error_clear*}]
set_max_delay 709 -ignore_clock_latency -from $send_copy -to [get_clocks core_clk]
set_false_path -hold -from $send_copy -to [get_clocks core_clk]

# Hold register of counters and error bits: loaded on capture and then stable, and sampled on
# hclk only on take_snapshot, the rise of copy_ack out of u_ack_sync
set hold_copy [get_cells {u_csr_core.hold_rec_in* u_csr_core.hold_rec_out* u_csr_core.hold_wb_warps* u_csr_core.hold_error*}]
set_max_delay 709 -ignore_clock_latency -from $hold_copy -to [get_clocks hclk]
set_false_path -hold -from $hold_copy -to [get_clocks hclk]
