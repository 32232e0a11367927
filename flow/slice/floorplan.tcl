# Slice floorplan
source [file join $::env(FLOW) common.tcl]
source [file join $::env(FLOW) scan.tcl]
read_kit
read_verilog $::env(IN)
link_design $::env(DESIGN)
read_constraints
set block [ord::get_db_block]
set reports $::env(REPORTS)

# outline
# The routed slice must be 63% full, counting cells, taps and macros. The core holds
# the synthesized cells, with every flop at its scan twin's area, grown by what the
# layout adds to them, and the macros, and is about 1.2 times wider than tall. Its
# width is a multiple of 0.432 um and its height of 2.16 um, so that the M3, M4 and M5
# tracks and the rows repeat alike in every copy of the slice.
#
# Growth from the synthesized area to the routed cells and taps is 15.2%, as measured on
# the first routed slice (Slice, first routing): placement added 7.9% (buffers, sizing,
# port buffers and taps), the clock tree and the repairs behind it 2.1%, and hold
# buffers 5.2%. The first outline had allowed 12%.
set growth 1.152
set utilization 0.63
set aspect 1.2
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / 0.432) * 0.432}]
set height [expr {round($core_area / $width / 2.16) * 2.16}]
# The rows stop one row short of the outline at the pin edge and at the edge opposite it. On
# rows that began at the outline, the outermost rails lay on it, half of their width outside,
# and the grid's via stacks from those rails to the M5 straps stood up to 23 nm outside the
# slice: the top's router, which sees only the abstract, drew an M5 wire 36 nm from the outline
# and sign-off's DRC found two M5 spacing markers there (run top_signoff_9). With the band, no
# shape of the slice stands outside its outline.
set edge_band 0.27
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $edge_band $width [expr {$height - $edge_band}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

# macros
source [file join $::env(FLOW) macros.tcl]

# taps; rows are cut 2 um around every macro, which keeps cells out of the halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# scan flops
scan_swap

# power grid
source [file join $::env(FLOW) pdn.tcl]

# pins
source [file join $::env(FLOW) pins.tcl]

# figures
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set figures [open [file join $reports figures.txt] w]
puts $figures [format "cell_area_scan_um2 %.1f" $cell_area]
puts $figures [format "growth %.3f" $growth]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "macros %d" $macro_count]
puts $figures [format "core_target_um2 %.1f" $core_area]
puts $figures [format "die_um %.3f x %.3f" $width $height]
puts $figures [format "die_area_um2 %.1f" [expr {$width * $height}]]
puts $figures [format "cells_taps_area_um2 %.1f" $placed_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($placed_area + $macro_area) / ($width * $height)}]]
dict for {unit area} [unit_areas] {
  puts $figures [format "unit_area_um2 %s %.1f" $unit $area]
}
close $figures
report_design_area
save_stage
