# Top power grid: rails and light M5/M6 straps for the spine's cells, M7 to M9 over the whole die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps as flow/top/floorplan.py chose them ($straps: width, pitch per net, offset), power
# first, ground half a pitch on. The slices draw about 160 mA each and the spine's cells a tenth
# of that; the sizes are derived in the plan.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $straps $layer] width pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at the deck's cut spacing; pdngen's own pitch leaves them too close
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name slices -macro -cells hgs_slice -grid_over_boundary -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# the grid's via array from a layer for a crossing, or a copy with fewer cut columns
proc strap_via {layer width height} {
  set block [ord::get_db_block]
  set name [format "strap_%s_%d_%d" $layer $width $height]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  foreach model [$block getVias] {
    set box [$model getBBox]
    if {[[$model getBottomLayer] getName] ne $layer || [$box getDY] != $height || [$box getDX] < $width} {
      continue
    }
    if {[$box getDX] == $width} {
      return $model
    }
    break
  }
  set params [$model getViaParams]
  set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  $params setNumCutCols [expr {($width - 2 * $enclosure - [$params getXCutSize]) / $pitch + 1}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# Straps over each slice's pin centres and ends ($slice_straps: net, centre from the slice's west
# edge, width), with the grid's V6 and V7 arrays at their crossings. They are drawn after the
# grid because a macro grid with straps of its own takes the grid's M7 straps off the slice.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach {name places} $slice_straps {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  foreach place $places {
    lassign $place net centre width
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set x0 [expr {[$outline xMin] + [dbu [expr {$centre - $width / 2}]]}]
    set x1 [expr {$x0 + [dbu $width]}]
    set x [expr {($x0 + $x1) / 2}]
    odb::dbSBox_create $swire $m7 $x0 [$outline yMin] $x1 [$outline yMax] STRIPE

    # V6 onto the slice's supply pins of the net
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < [dbu 1.0]} {
          continue
        }
        set pin [odb::Rect]
        $pin init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $pin
        set via [strap_via M6 [dbu $width] [$pin dy]]
        odb::dbSBox_create $swire $via $x [expr {([$pin yMin] + [$pin yMax]) / 2}] STRIPE
      }
    }

    # V7 onto the M8 straps of the net that lie over the slice
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box yMin] < [$outline yMin] \
          || [$box yMax] > [$outline yMax]} {
        continue
      }
      set via [strap_via M7 [dbu $width] [$box getDY]]
      odb::dbSBox_create $swire $via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    }
  }
}

# M5 pieces near the west and east edges ($edge_straps: net, centre x, width, y range), each with
# copies of the via stacks and patches that the grid drew on the nearest M5 strap of the net.
set m5 [[ord::get_db_tech] findLayer M5]
foreach piece $edge_straps {
  lassign $piece net centre width low high
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set x [dbu $centre]
  set ref ""
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"
        || [$box yMax] < [dbu $low] || [$box yMin] > [dbu $high]} {
      continue
    }
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$ref eq "" || $gap < $ref_gap} {
      set ref $box
      set ref_gap $gap
    }
  }
  set ref_x [expr {([$ref xMin] + [$ref xMax]) / 2}]
  set y0 [expr {max([dbu $low], [$ref yMin])}]
  set y1 [expr {min([dbu $high], [$ref yMax])}]
  set shift [expr {$x - $ref_x}]
  set copies {}
  foreach box [$swire getWires] {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx != $ref_x || $cy < $y0 || $cy > $y1} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5}} {
        lappend copies [list via $via [expr {$cx + $shift}] $cy]
      }
    } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
      lappend copies [list wire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax]]
    }
  }
  odb::dbSBox_create $swire $m5 [expr {$x - [dbu $width] / 2}] $y0 [expr {$x + [dbu $width] / 2}] $y1 STRIPE
  foreach copy $copies {
    odb::dbSBox_create $swire {*}[lrange $copy 1 end] STRIPE
  }
  puts "edge strap $net x $centre: [llength $copies] vias and patches copied, y [expr {$y0 / 1000.0}] to [expr {$y1 / 1000.0}]"
}
