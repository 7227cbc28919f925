# Upper supply mesh on a routed database. M8 and M9 carry no signal wires, so
# their straps and the vias down to M7 can be drawn again after routing.

proc mesh_um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# The supply shapes of a net on a layer, as boxes that are not vias
proc mesh_boxes {net layer direction} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {($direction eq "vertical") == ([$box getDY] > [$box getDX])} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# A via array for a crossing of two straps, cut as the grid generator cuts it:
# as many cuts at the template's pitch as fit across each strap, centred
proc mesh_via {template bottom_width top_width bottom_vertical} {
  set block [ord::get_db_block]
  set params [$template getViaParams]
  set cut [$params getXCutSize]
  set spacing [$params getXCutSpacing]
  set pitch [expr {$cut + $spacing}]
  if {$bottom_vertical} {
    set width_x [mesh_um $bottom_width]
    set width_y [mesh_um $top_width]
  } else {
    set width_x [mesh_um $top_width]
    set width_y [mesh_um $bottom_width]
  }
  set columns [expr {($width_x - $cut) / $pitch + 1}]
  set rows [expr {($width_y - $cut) / $pitch + 1}]
  set name [format "mesh_%s_%d_%d_%d_%d" [[$params getCutLayer] getName] $width_x $width_y $rows $columns]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set margin_x [expr {($width_x - ($columns * $pitch - $spacing)) / 2}]
  set margin_y [expr {($width_y - ($rows * $pitch - $spacing)) / 2}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  if {$bottom_vertical} {
    $params setXBottomEnclosure $margin_x
    $params setYBottomEnclosure 0
    $params setYTopEnclosure $margin_y
  } else {
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure $margin_y
    $params setXTopEnclosure $margin_x
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# The most common via of a net between a layer and the next one up
proc mesh_template {net bottom} {
  set counts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq $bottom} {
        dict incr counts [[$box getBlockVia] getName]
      }
    }
  }
  if {[dict size $counts] == 0} {
    error "no via from $bottom on [$net getName]"
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findVia $name]
}

# Vias wherever a vertical and a horizontal box of the net cross in full
proc mesh_connect {swire via verticals horizontals} {
  set count 0
  foreach vertical $verticals {
    set x [expr {([$vertical xMin] + [$vertical xMax]) / 2}]
    foreach horizontal $horizontals {
      set y [expr {([$horizontal yMin] + [$horizontal yMax]) / 2}]
      if {[$horizontal xMin] <= [$vertical xMin] && [$horizontal xMax] >= [$vertical xMax]
          && [$vertical yMin] <= [$horizontal yMin] && [$vertical yMax] >= [$horizontal yMax]} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}
