# Supply pads

set pad_width 6.0
set pad_length 20.0
set cut_size 0.9
set cut_space 1.06
set cut_enclosure 0.5

# Taps as fractions of the die width
set taps {{north 1 6} {north 1 2} {north 5 6} {south 1 4} {south 3 4}}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strap_layer [$tech findLayer TopMetal1]
set cut_layer [$tech findLayer TopVia2]
set pad_layer [$tech findLayer TopMetal2]

# Collect each rail's TopMetal1 straps as {centre x1 x2 y1 y2}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps($net_name)]} {
    utl::error FLW 10 "$net_name has no TopMetal1 straps"
  }
}

# Take for each pad the strap of its rail nearest the tap
# The VSS pad keeps 20 um from the VDD pad of its tap, so that their widened
# straps stay apart where the straps over a macro stand closer
set pads {}
set pad_separation [expr {round(20.0 * $dbu)}]
foreach tap $taps {
  lassign $tap edge numerator denominator
  set target [expr {[$die xMin] + [$die dx] * $numerator / $denominator}]
  set taken {}
  foreach net_name {VDD VSS} {
    set best ""
    foreach strap $straps($net_name) {
      set center [lindex $strap 0]
      if {[llength $taken] && abs($center - $taken) < $pad_separation} continue
      if {$best eq "" || abs($center - $target) < abs([lindex $best 0] - $target)} {
        set best $strap
      }
    }
    lappend pads [list $net_name $edge {*}$best]
    set taken [lindex $best 0]
  }
}

# Widen the pad straps
# A pad strap alone takes its pad's current, 25 mA at 1.25 times the
# workload, down to the Metal5 straps. At 18 um the two pad straps of a tap,
# 20 um apart, keep 2 um between them.
set pad_strap_width 18.0
set half_strap [expr {round($pad_strap_width * $dbu) / 2}]
foreach pad $pads {
  lassign $pad net_name edge center x1 x2 y1 y2
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $wire $strap_layer [expr {$center - $half_strap}] $y1 [expr {$center + $half_strap}] $y2 STRIPE
}

# Widen the TopVia1 arrays under the pad straps
# pdngen sized each array for the strap before it was widened, so a pad's
# current went down to Metal5 through as few as four cuts a strap, and at the
# peak workload the arrays next to the south pads ran 1.3 times over their
# current limit. Each array now fills the whole width of the pad strap.
set top_cut [$tech findLayer TopVia1]
set metal5 [$tech findLayer Metal5]
set top_cut_size [$top_cut getWidth]
set top_cut_space [$top_cut getSpacing]
set top_cut_pitch [expr {$top_cut_size + $top_cut_space}]
set below_enclosure [expr {round(0.1 * $dbu)}]
set above_enclosure [expr {round(0.42 * $dbu)}]
set strap_vias [dict create]
foreach pad $pads {
  lassign $pad net_name edge center x1 x2 y1 y2
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set widened 0
  foreach strap_wire [[$block findNet $net_name] getSWires] {
    foreach box [$strap_wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $x1 || $x > $x2} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Height of the Metal5 strap under the array
      set height 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $metal5} {
          set height [expr {max($height, [$shape yMax] - [$shape yMin])}]
        }
      }
      if {![dict exists $strap_vias $height]} {
        set name supply_strap_via_[expr {round($pad_strap_width * 1000)}]_$height
        set wide [odb::dbVia_create $block $name]
        odb::dbBox_create $wide $metal5 [expr {-$half_strap}] [expr {-$height / 2}] $half_strap [expr {$height / 2}]
        set columns [expr {(2 * $half_strap - 2 * $above_enclosure + $top_cut_space) / $top_cut_pitch}]
        set cut_rows [expr {($height - 2 * $below_enclosure + $top_cut_space) / $top_cut_pitch}]
        set cx0 [expr {-($columns * $top_cut_pitch - $top_cut_space) / 2}]
        set cy0 [expr {-($cut_rows * $top_cut_pitch - $top_cut_space) / 2}]
        odb::dbBox_create $wide $strap_layer [expr {-$half_strap}] [expr {$cy0 - $above_enclosure}] \
          $half_strap [expr {-$cy0 + $above_enclosure}]
        for {set i 0} {$i < $columns} {incr i} {
          for {set j 0} {$j < $cut_rows} {incr j} {
            set cx [expr {$cx0 + $i * $top_cut_pitch}]
            set cy [expr {$cy0 + $j * $top_cut_pitch}]
            odb::dbBox_create $wide $top_cut $cx $cy [expr {$cx + $top_cut_size}] [expr {$cy + $top_cut_size}]
          }
        }
        dict set strap_vias $height $wide
        puts "Supply pads: TopVia1 array $name of $columns by $cut_rows cuts"
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire [dict get $strap_vias $height] $center $y STRIPE
      incr widened
    }
  }
  puts "Supply pad $net_name $edge: $widened TopVia1 arrays widened"
}

# Remove the rail via stacks of the pad straps
# A stack on a pad strap feeds its rail from the point of least drop, and the
# rail then carries that current sideways far over its limit. The rails take
# their current from the straps beside the pad strap instead.
foreach pad $pads {
  lassign $pad net_name edge center x1 x2 y1 y2
  set net [$block findNet $net_name]
  set rows [dict create]
  set macro_stacks {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $x1 || $x > $x2} continue
      set via [$box getBlockVia]
      set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
      if {[$bottom getName] eq "Metal1"} {
        dict set rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
      } elseif {[$bottom getName] eq "Metal4"} {
        lappend macro_stacks $box
      }
    }
  }

  # The stacks down to a macro's Metal4 pins would likewise carry the pad's
  # current sideways through the macro
  set removed 0
  foreach box $macro_stacks {
    odb::dbSBox_destroy $box
    incr removed
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $x1 || $x > $x2 || ![dict exists $rows $y]} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }

  puts "Supply pad $net_name $edge: removed $removed via shapes"
}

# Widen the edge rows of Metal5 at each tap
# TopMetal1 runs north to south only, so a pad's current reaches the other
# straps of its rail on the Metal5 rows next to the pad, which ran over their
# current limit at the peak workload. Within reach of each tap, each row of
# the edge band is widened by 1.02 um toward the rail of its own net. The
# other rail's via stacks stand on the far side, and the next row keeps
# 0.24 um or is of the same net. Taps over the macros draw little current
# and keep their rows.
set row_growth [expr {round(1.02 * $dbu)}]
set tap_reach [expr {round(45.0 * $dbu)}]
set edge_band [expr {round(50.0 * $dbu)}]
set core [$block getCoreArea]
set metal1 [$tech findLayer Metal1]
set rail_nets [dict create]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1} continue
      dict set rail_nets [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

foreach {first second} $pads {
  set zone_x1 [expr {min([lindex $first 2], [lindex $second 2]) - $half_strap - $tap_reach}]
  set zone_x2 [expr {max([lindex $first 2], [lindex $second 2]) + $half_strap + $tap_reach}]
  set edge [lindex $first 1]
  if {$edge eq "north"} {
    set band_y1 [expr {[$core yMax] - $edge_band}]
    set band_y2 [$core yMax]
  } else {
    set band_y1 [$core yMin]
    set band_y2 [expr {[$core yMin] + $edge_band}]
  }
  set over_macro 0
  foreach box $macro_boxes {
    if {[$box xMax] > $zone_x1 && [$box xMin] < $zone_x2 && [$box yMax] > $band_y1 && [$box yMin] < $band_y2} {
      set over_macro 1
    }
  }
  if {$over_macro} {
    puts "Supply pads: the $edge tap at [ord::dbu_to_microns [lindex $first 2]] um stands over a macro, rows kept"
    continue
  }

  # Collect the rows of the band that reach into the zone
  set half_row [expr {round(1.89 * $dbu)}]
  set rows_at [dict create]
  foreach net_name {VDD VSS} {
    foreach strap_wire [[$block findNet $net_name] getSWires] {
      foreach box [$strap_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box getDX] < [$box getDY] || $y < $band_y1 || $y > $band_y2} continue
        if {[$box xMax] <= $zone_x1 || [$box xMin] >= $zone_x2} continue
        dict set rows_at $y [list $net_name $box]
      }
    }
  }

  # Grow each row toward its own rail
  # Two rows of one net that share a rail become one plate across it.
  set count 0
  set merged {}
  foreach y [lsort -integer [dict keys $rows_at]] {
    if {$y in $merged} continue
    lassign [dict get $rows_at $y] net_name box
    if {[dict exists $rail_nets [expr {$y + $half_row}]] && [dict get $rail_nets [expr {$y + $half_row}]] eq $net_name} {
      set side 1
    } elseif {[dict exists $rail_nets [expr {$y - $half_row}]] && [dict get $rail_nets [expr {$y - $half_row}]] eq $net_name} {
      set side -1
    } else {
      utl::error FLW 11 "Metal5 row of $net_name at [ord::dbu_to_microns $y] um has no rail of its net beside it"
    }
    set partner_y [expr {$y + 2 * $side * $half_row}]
    set boxes [list $box]
    if {[dict exists $rows_at $partner_y] && [lindex [dict get $rows_at $partner_y] 0] eq $net_name} {
      lappend boxes [lindex [dict get $rows_at $partner_y] 1]
      lappend merged $partner_y
      set wy1 [expr {min([$box yMin], [[lindex $boxes 1] yMin])}]
      set wy2 [expr {max([$box yMax], [[lindex $boxes 1] yMax])}]
    } elseif {$side > 0} {
      set wy1 [$box yMin]
      set wy2 [expr {[$box yMax] + $row_growth}]
    } else {
      set wy1 [expr {[$box yMin] - $row_growth}]
      set wy2 [$box yMax]
    }

    # Split each row into its narrow ends and one wide piece
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set x1 $zone_x1
    set x2 $zone_x2
    foreach row $boxes {
      set x1 [expr {max($x1, [$row xMin])}]
      set x2 [expr {min($x2, [$row xMax])}]
    }
    foreach row $boxes {
      lassign [list [$row xMin] [$row yMin] [$row xMax] [$row yMax]] bx1 by1 bx2 by2
      odb::dbSBox_destroy $row
      if {$x1 > $bx1} {
        odb::dbSBox_create $wire $metal5 $bx1 $by1 $x1 $by2 STRIPE
      }
      if {$x2 < $bx2} {
        odb::dbSBox_create $wire $metal5 $x2 $by1 $bx2 $by2 STRIPE
      }
    }
    odb::dbSBox_create $wire $metal5 $x1 $wy1 $x2 $wy2 STRIPE
    incr count
  }
  puts "Supply pads: [dict size $rows_at] Metal5 rows in $count wide pieces at the $edge tap at [ord::dbu_to_microns [lindex $first 2]] um"
}

# Build the via from a strap to a pad, TopVia2 cuts over the whole pad
set half_pad [expr {round($pad_width * $dbu) / 2}]
set length [expr {round($pad_length * $dbu)}]
set half_length [expr {$length / 2}]
set size [expr {round($cut_size * $dbu)}]
set space [expr {round($cut_space * $dbu)}]
set enclosure [expr {round($cut_enclosure * $dbu)}]
set rows [expr {($length - 2 * $enclosure + $space) / ($size + $space)}]
set columns [expr {(2 * $half_pad - 2 * $enclosure + $space) / ($size + $space)}]
set via [odb::dbVia_create $block supply_pad_via]
odb::dbBox_create $via $strap_layer [expr {-$half_pad}] [expr {-$half_length}] $half_pad $half_length
odb::dbBox_create $via $pad_layer [expr {-$half_pad}] [expr {-$half_length}] $half_pad $half_length
set x0 [expr {-($columns * ($size + $space) - $space) / 2}]
set y0 [expr {-($rows * ($size + $space) - $space) / 2}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$x0 + $i * ($size + $space)}]
    set y [expr {$y0 + $j * ($size + $space)}]
    odb::dbBox_create $via $cut_layer $x $y [expr {$x + $size}] [expr {$y + $size}]
  }
}

# Put each pad on its strap
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
}
foreach pad $pads {
  lassign $pad net_name edge center x1 x2 y1 y2
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set term [$block findBTerm $net_name]
  if {$edge eq "north"} {
    set py1 [expr {$y2 - $length}]
  } else {
    set py1 $y1
  }
  set py2 [expr {$py1 + $length}]

  odb::dbSBox_create $wire $pad_layer [expr {$center - $half_pad}] $py1 [expr {$center + $half_pad}] $py2 STRIPE
  odb::dbSBox_create $wire $via $center [expr {$py1 + $half_length}] STRIPE
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $pad_layer [expr {$center - $half_pad}] $py1 [expr {$center + $half_pad}] $py2
  $pin setPlacementStatus FIRM
  puts "Supply pad $net_name $edge at [ord::dbu_to_microns $center] um"
}

# Check both rails from their pads
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
