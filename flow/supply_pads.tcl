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

# Build the via from a strap to a pad, a column of TopVia2 cuts
lassign [lindex $straps(VDD) 0] center x1 x2
set half_strap [expr {($x2 - $x1) / 2}]
set half_pad [expr {round($pad_width * $dbu) / 2}]
set length [expr {round($pad_length * $dbu)}]
set half_length [expr {$length / 2}]
set size [expr {round($cut_size * $dbu)}]
set space [expr {round($cut_space * $dbu)}]
set count [expr {($length - 2 * round($cut_enclosure * $dbu) + $space) / ($size + $space)}]
set via [odb::dbVia_create $block supply_pad_via]
odb::dbBox_create $via $strap_layer [expr {-$half_strap}] [expr {-$half_length}] $half_strap $half_length
odb::dbBox_create $via $pad_layer [expr {-$half_pad}] [expr {-$half_length}] $half_pad $half_length
set y [expr {-($count * ($size + $space) - $space) / 2}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbBox_create $via $cut_layer [expr {-$size / 2}] $y [expr {$size / 2}] [expr {$y + $size}]
  incr y [expr {$size + $space}]
}

# Put each rail's pad on its strap nearest each tap
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]

  foreach tap $taps {
    lassign $tap edge numerator denominator
    set target [expr {[$die xMin] + [$die dx] * $numerator / $denominator}]
    set best ""
    foreach strap $straps($net_name) {
      if {$best eq "" || abs([lindex $strap 0] - $target) < abs([lindex $best 0] - $target)} {
        set best $strap
      }
    }
    lassign $best center x1 x2 y1 y2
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
}

# Check both rails from their pads
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
