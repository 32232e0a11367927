# Macro columns
#
# The register files have every pin on their left edge on M4, so each stands upright,
# R0 with its pins to the west or MY with its pins to the east, and faces a logic
# channel. Six columns of four run down from the north edge, west to east:
#
#   store MY | channel A | store R0, store MY | channel B | store R0, restore MY | channel C | restore R0
#
# Channel A holds ingress, which writes every bank, channel B the merge network and
# dispatch, which reads every bank, and channel C restore beside its own eight macros.
# Half the store faces A and half faces B, and wires between the two cross the paired
# columns on M5 and M6, over the macros. The strip south of the columns holds the port
# registers along the pin edge. Channel widths follow the cell area of their units.

set store_pattern {u_store.*}
set restore_pattern {u_restore.*}
set column_size 4

set store {}
set restore {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $store_pattern [$inst getName]]} {
    lappend store [$inst getName]
  } elseif {[string match $restore_pattern [$inst getName]]} {
    lappend restore [$inst getName]
  } else {
    error "macros: [$inst getName] belongs to neither the store nor restore"
  }
}
if {[llength $store] != 16 || [llength $restore] != 8} {
  error "macros: found [llength $store] store and [llength $restore] restore macros, not 16 and 8"
}
set store [lsort -dictionary $store]
set restore [lsort -dictionary $restore]

# channel widths
set macro_width [um [[[$block findInst [lindex $store 0]] getMaster] getWidth]]
set macro_height [um [[[$block findInst [lindex $store 0]] getMaster] getHeight]]
set free [expr {$width - 6 * $macro_width}]
set areas [unit_areas]
set ingress 0.0
set restore_area 0.0
set middle 0.0
dict for {unit area} $areas {
  if {[string match u_ingress* $unit]} {
    set ingress [expr {$ingress + $area}]
  } elseif {[string match u_restore* $unit]} {
    set restore_area [expr {$restore_area + $area}]
  } else {
    set middle [expr {$middle + $area}]
  }
}
set least 28.0
if {$free < 3 * $least} {
  error "macros: [format %.1f $free] um left for the channels, under three of $least um"
}
set total [expr {$ingress + $middle + $restore_area}]
set channels {}
foreach area [list $ingress $middle $restore_area] {
  lappend channels [expr {max($least, $free * $area / $total)}]
}
set scale [expr {($free - 3 * $least) / ([tcl::mathop::+ {*}$channels] - 3 * $least)}]
set channels [lmap channel $channels { expr {$least + ($channel - $least) * $scale} }]
lassign $channels channel_a channel_b channel_c
puts [format "macros: channels A %.1f, B %.1f, C %.1f um" $channel_a $channel_b $channel_c]

# Column x positions: the columns at the side edges lie flush with the core, and each
# back-to-back pair abuts, its west column snapped to the placement site.
proc on_site {x} {
  expr {round($x / 0.054) * 0.054}
}
set pair_b [on_site [expr {$macro_width + $channel_a}]]
set pair_c [on_site [expr {3 * $macro_width + $channel_a + $channel_b}]]
set columns [list \
  [list 0.0 MY] \
  [list $pair_b R0] \
  [list [expr {$pair_b + $macro_width}] MY] \
  [list $pair_c R0] \
  [list [expr {$pair_c + $macro_width}] MY] \
  [list [expr {$width - $macro_width}] R0]]

# Rows of macros from the north edge. Their origins lie on a 2.16 um grid, where the
# M4 tracks and the cell rows meet, so that every macro pin sits on an M4 track.
set pitch [expr {ceil($macro_height / 2.16) * 2.16 + 2.16}]
set top [expr {floor(($height - $macro_height) / 2.16) * 2.16}]

set order [concat $store $restore]
for {set index 0} {$index < 24} {incr index} {
  lassign [lindex $columns [expr {$index / $column_size}]] x orient
  set y [expr {$top - ($index % $column_size) * $pitch}]
  place_macro -macro_name [lindex $order $index] -location [list $x $y] -orientation $orient -exact
  [$block findInst [lindex $order $index]] setPlacementStatus FIRM
}

# Keep-outs: the taps below cut the rows 2 um around every macro, and a strip 4 um wide
# beyond that and the row's end cap, on each column's pin edge, holds cells to half
# density, so that the 142 M4 pins of every macro can leave it.
set bottom [expr {$top - ($column_size - 1) * $pitch}]
foreach column $columns {
  lassign $column x orient
  if {$orient eq "R0"} {
    set strip [list [expr {$x - 6.3}] [expr {$x - 2.3}]]
  } else {
    set strip [list [expr {$x + $macro_width + 2.3}] [expr {$x + $macro_width + 6.3}]]
  }
  set blockage [odb::dbBlockage_create $block [dbu [lindex $strip 0]] [dbu [expr {$bottom - 2.0}]] \
    [dbu [lindex $strip 1]] [dbu [expr {min($height, $top + $macro_height + 2.0)}]]]
  $blockage setMaxDensity 50
}
