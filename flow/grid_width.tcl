# Supply straps wider than a layer's maximum width, split on the routed
# database; sourced by the final stage
#
# The top's M9 straps are 4.4 um wide (flow/dru_top.grid.tcl), and the kit's
# deck allows M9 at most 2.0 um (rule M9.W.5, 46 markers on the fourth pass,
# runs/top-fourth-eco.rst); pdngen and the router do not read that rule. M9
# carries no signal, so each such strap becomes an odd number of parts of at
# most max um with gap um between them over the same span, so that a part
# stays on the strap's centre line, where the supply feed points lie
# (scripts/power_sources.tcl); the via arrays beneath it become one array
# under each part with as many columns as fit, and a supply pin on the strap
# becomes one pin on each part. Returns the number of straps split.
proc parts_of {width max gap} {
  set count [expr {int(ceil(double($width + $gap) / ($max + $gap)))}]
  return [expr {$count % 2 ? $count : $count + 1}]
}

proc split_wide_straps {layer_name max_um gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "split_wide_straps: no layer $layer_name"
  }
  set max [expr {round($max_um * $dbu)}]
  set gap [expr {round($gap_um * $dbu)}]
  set split 0
  set vias_replaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      # the wide straps of this wire, each with the span of its parts
      set straps {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        set vertical [expr {[$sbox getDX] <= [$sbox getDY]}]
        set width [expr {$vertical ? [$sbox getDX] : [$sbox getDY]}]
        if {$width <= $max} {
          continue
        }
        set count [parts_of $width $max $gap]
        set part [expr {($width - ($count - 1) * $gap) / $count}]
        set low [expr {$vertical ? [$sbox xMin] : [$sbox yMin]}]
        set parts {}
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {$low + $index * ($part + $gap)}]
          lappend parts [list $start [expr {$start + $part}]]
        }
        lappend straps [list $sbox $vertical $low [expr {$low + $width}] $parts]
      }
      if {![llength $straps]} {
        continue
      }
      # via arrays to or from the layer that lie on a wide strap
      set vias {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        if {[$params getTopLayer] ne $layer && [$params getBottomLayer] ne $layer} {
          continue
        }
        foreach strap $straps {
          lassign $strap strap_box vertical low high parts
          set via_low [expr {$vertical ? [$sbox xMin] : [$sbox yMin]}]
          set via_high [expr {$vertical ? [$sbox xMax] : [$sbox yMax]}]
          if {$via_low >= $low && $via_high <= $high} {
            lappend vias [list $sbox $via $strap]
            break
          }
        }
      }
      foreach entry $vias {
        lassign $entry sbox via strap
        lassign $strap strap_box vertical low high parts
        lassign [$sbox getViaXY] via_x via_y
        set params [$via getViaParams]
        set cut [expr {$vertical ? [$params getXCutSize] : [$params getYCutSize]}]
        set pitch [expr {$cut + ($vertical ? [$params getXCutSpacing] : [$params getYCutSpacing])}]
        set enclosure [expr {max($vertical ? [$params getXTopEnclosure] : [$params getYTopEnclosure], \
          $vertical ? [$params getXBottomEnclosure] : [$params getYBottomEnclosure])}]
        foreach range $parts {
          lassign $range start end
          set columns [expr {($end - $start - 2 * $enclosure - $cut) / $pitch + 1}]
          if {$columns < 1} {
            error "split_wide_straps: no cut fits a part of [expr {$end - $start}] dbu"
          }
          set name [format "%s_split_%d" [$via getName] $columns]
          set new_via [$block findVia $name]
          if {$new_via eq "NULL"} {
            set new_via [odb::dbVia_create $block $name]
            if {$vertical} {
              $params setNumCutCols $columns
            } else {
              $params setNumCutRows $columns
            }
            $new_via setViaParams $params
          }
          set centre [expr {($start + $end) / 2}]
          if {$vertical} {
            odb::dbSBox_create $swire $new_via $centre $via_y [$sbox getWireShapeType]
          } else {
            odb::dbSBox_create $swire $new_via $via_x $centre [$sbox getWireShapeType]
          }
        }
        odb::dbSBox_destroy $sbox
        incr vias_replaced
      }
      foreach strap $straps {
        lassign $strap sbox vertical low high parts
        set shape [$sbox getWireShapeType]
        set x1 [$sbox xMin]
        set y1 [$sbox yMin]
        set x2 [$sbox xMax]
        set y2 [$sbox yMax]
        foreach range $parts {
          lassign $range start end
          if {$vertical} {
            odb::dbSBox_create $swire $layer $start $y1 $end $y2 $shape
          } else {
            odb::dbSBox_create $swire $layer $x1 $start $x2 $end $shape
          }
        }
        odb::dbSBox_destroy $sbox
        incr split
      }
    }
  }
  # supply pins on the layer wider than its maximum
  set pins_split 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set rects {}
      set wide 0
      foreach box [$bpin getBoxes] {
        set box_layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set vertical [expr {[$box getDX] <= [$box getDY]}]
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        if {$box_layer ne $layer || $width <= $max} {
          lappend rects [list $box_layer $x1 $y1 $x2 $y2]
          continue
        }
        incr wide
        set count [parts_of $width $max $gap]
        set part [expr {($width - ($count - 1) * $gap) / $count}]
        set low [expr {$vertical ? $x1 : $y1}]
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {$low + $index * ($part + $gap)}]
          if {$vertical} {
            lappend rects [list $layer $start $y1 [expr {$start + $part}] $y2]
          } else {
            lappend rects [list $layer $x1 $start $x2 [expr {$start + $part}]]
          }
        }
      }
      if {!$wide} {
        continue
      }
      set status [$bpin getPlacementStatus]
      set new_pin [odb::dbBPin_create $bterm]
      foreach rect $rects {
        odb::dbBox_create $new_pin {*}$rect
      }
      $new_pin setPlacementStatus $status
      odb::dbBPin_destroy $bpin
      incr pins_split $wide
    }
  }
  puts "split_wide_straps: $split $layer_name straps over $max_um um split, $vias_replaced via arrays replaced, $pins_split pins split"
  return $split
}
