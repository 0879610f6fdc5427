# Trunk wires off the trunk layers

# Shared by the trunk route (flow/trunk_route.tcl), which routes such nets
# again, and by the trunk check (scripts/check_trunk.tcl). A wire below the
# trunk layers is pin access if both its ends lie within pin_reach of pins of
# its own net. Every trunk buffer has its pins on Metal1, and the padding
# buffers in front of a tap stand next to each other.
namespace eval trunk_wires {
  variable pin_reach 10.0
}

# Wire segments of a net by layer, vias and their patches left out
proc trunk_wires::segments_off_layers {net layers} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$previous ne "" && $point ne $previous && $layer ni $layers} {
        lassign $previous x1 y1
        lassign $point x2 y2
        lappend found [list [$layer getName] $x1 $y1 $x2 $y2]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
    }
  }
  return $found
}

# Distance from a box to the nearest of a net's pins
proc trunk_wires::pin_gap {x1 y1 x2 y2 pins} {
  set gap ""
  foreach pin $pins {
    set dx [expr {max(0, max([$pin xMin] - max($x1, $x2), min($x1, $x2) - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - max($y1, $y2), min($y1, $y2) - [$pin yMax]))}]
    set distance [expr {max($dx, $dy)}]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  return $gap
}

proc trunk_wires::pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  return $pins
}

# Wires of a routed net off the layers, sorted into pin access (their
# lengths in um) and the rest (layer name and end points in um)
proc trunk_wires::sort_wires {net layers} {
  variable pin_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($pin_reach * $dbu)}]
  set access {}
  set far {}
  set pins [pins_of $net]
  foreach segment [segments_off_layers $net $layers] {
    lassign $segment name x1 y1 x2 y2
    set gap [pin_gap $x1 $y1 $x1 $y1 $pins]
    set other [pin_gap $x2 $y2 $x2 $y2 $pins]
    if {$gap ne "" && max($gap, $other) <= $reach} {
      lappend access [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    } else {
      lappend far [list $name [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
  }
  return [list $access $far]
}
