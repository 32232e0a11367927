# Top floorplan: die, slices, pins, taps, power grid, station regions, scan flops
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) scan.tcl]
read_kit
read_verilog $::env(IN)
link_design hgs_top
read_constraints
set block [ord::get_db_block]
set reports $::env(REPORTS)

# die_area, core_area, slice_places, pin_places, station_regions and the grid above the
# slices, as flow/top/floorplan.py derived them
source $::env(PLAN)

# die
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
routing_layers

# slices
foreach {name location orientation} $slice_places {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# pins
foreach {name layer x y} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Taps. Rows stop 1 um short of the slices' pin edges, and the channels between slices get none,
# so that repeaters of the wires over a slice are legalized along its edges and not into a channel.
set channel [expr {[lindex $channels 0 2] - [lindex $channels 0 0]}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2 + 0.5}] -halo_width_y 1

# scan flops
scan_swap

# power grid
source [file join $::env(FLOW) pdn.tcl]

# Station regions. Each region holds the cells of one station, found by name, and lets other
# cells in too. A station's lone inverters and buffers stay free, since most of them sit on the
# wire to the other station and serve as repeaters anywhere along it. The flops that keep the
# reset pin's last values stand with the reset register, where the spine's clock tree reaches them.
set station_cells [dict create regs {u_regs.*} core_copy {u_csr_core.* u_cfg?_port_station.*} \
  reset {core_rst_n_*}]
foreach s {0 1 2 3} {
  foreach bus {trv dsp res wb} {
    dict set station_cells ${bus}${s}_port [list "u_${bus}${s}_port_station.*"]
  }
  foreach bus {trv dsp res wb cfg} {
    dict set station_cells ${bus}${s}_slice [list "u_${bus}${s}_slice_station.*"]
  }
}
set figures [open [file join $reports figures.txt] w]
foreach {name box} $station_regions {
  set insts [insts_named [dict get $station_cells $name]]
  if {[string match *_port $name] || [string match *_slice $name]} {
    set insts [lmap inst $insts {expr {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] ? [continue] : $inst}}]
  }
  if {![llength $insts]} {
    puts "floorplan: no instances for region $name"
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $figures [format "region %s cells %d area_um2 %.1f cell_area_um2 %.1f utilization_pct %.1f" \
    $name [llength $insts] $area [cell_area $insts] [expr {100.0 * [cell_area $insts] / $area}]]
}

# figures
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set die [expr {([lindex $die_area 2] - [lindex $die_area 0]) * ([lindex $die_area 3] - [lindex $die_area 1])}]
puts $figures [format "die_um %.3f x %.3f" [lindex $die_area 2] [lindex $die_area 3]]
puts $figures [format "die_area_um2 %.1f" $die]
puts $figures [format "cells %d" [llength $cells]]
puts $figures [format "cell_area_um2 %.1f" [cell_area $cells]]
close $figures
report_design_area
save_stage
