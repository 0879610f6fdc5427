# Port buffers at their pins

# Global placement puts a port's buffer wherever its loads pull it. In run
# r19 rst_n's input buffer stood 1.3 mm from its pin, and the 238 fF port
# net that it left made the block's timing model differ from the block at
# rst_n. Each buffer is moved to the row next to its pin and held there, so
# that the long net lies behind the buffer, where repair_design rebuffers it.
namespace eval port_buffers {
  variable limit_um 40.0
  variable clock_master sg13g2_buf_8
  variable search_um 60.0
}

# The buffer that buffer_ports put on a port's net, or the clock trunk's root
proc port_buffers::buffer_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$term getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1} {
    return ""
  }
  return [lindex $cells 0]
}

proc port_buffers::pin_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance in um from a pin's centre to the nearest point of a box
proc port_buffers::gap {term x1 y1 x2 y2} {
  lassign [pin_center $term] x y
  set dx [expr {max($x1 - $x, 0, $x - $x2)}]
  set dy [expr {max($y1 - $y, 0, $y - $y2)}]
  expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc port_buffers::distance {term inst} {
  set box [$inst getBBox]
  gap $term [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc port_buffers::signal_ports {block} {
  set terms {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend terms $term
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $terms
}

# Buffer an input that buffer_ports left out. buffer_ports skips clock
# inputs, and the tree builder would put tck's root amid its registers.
proc port_buffers::add {term master_name} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] input_[$term getName]]
  set out [odb::dbNet_create $block [$net getName]_buffered]
  $out setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  return $inst
}

# Macros, hard blockages and fixed cells that a buffer must miss
proc port_buffers::obstacles {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The free legal spot nearest a pin. In each row near the pin the first free
# column either side of the pin is the row's nearest one.
proc port_buffers::spot {term master boxes} {
  variable search_um
  set block [ord::get_db_block]
  set reach [expr {round($search_um * [$block getDbUnitsPerMicron])}]
  lassign [pin_center $term] pin_x pin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set near [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    expr {$x2 < $pin_x - $reach - $width || $x1 > $pin_x + $reach + $width ||
          $y2 < $pin_y - $reach - $height || $y1 > $pin_y + $reach + $height ? [continue] : $box}
  }]

  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $height / 2 - $pin_y) > $reach || [$box xMax] - [$box xMin] < $width} continue
    set site [[$row getSite] getWidth]
    set first [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set first [expr {[$box xMin] + (($first - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found ""
      foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set free 1
        foreach other $near {
          lassign $other x1 y1 x2 y2
          if {$x < $x2 && $x + $width > $x1 && $row_y < $y2 && $row_y + $height > $y1} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x
          break
        }
      }
      if {$found eq ""} continue
      set gap [gap $term $found $row_y [expr {$found + $width}] [expr {$row_y + $height}]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $found $row_y [$row getOrient]]
      }
      break
    }
  }
  return $best
}

# Put each buffer on the free legal spot nearest its pin, inside the core,
# and hold it FIRM and dont_touch until the tree is built. Detailed placement
# had pulled three east-edge buffers past the limit, the tree builder moves
# the driver of a clock net that is not fixed to the middle of its sinks, and
# the clock sizing after the tree cut tck's buffer down to sg13g2_buf_2.
proc port_buffers::place {{skip {clk}}} {
  variable clock_master
  variable search_um
  set block [ord::get_db_block]
  set boxes [obstacles $block]
  set held {}
  set farthest 0.0
  set worst 0.0
  foreach term [signal_ports $block] {
    if {[$term getName] in $skip} continue
    set inst [buffer_of $term]
    if {$inst eq "" && [$term getIoType] eq "INPUT"} {
      set inst [add $term $clock_master]
      puts "Port buffers: [$inst getName] added on [$term getName]"
    }
    if {$inst eq "" || [$inst isFixed]} continue
    set before [distance $term $inst]
    set best [spot $term [$inst getMaster] $boxes]
    if {$best eq ""} {
      utl::error FLW 930 "port buffers: no free spot within $search_um um of [$term getName]"
    }
    lassign $best gap x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend held $inst
    set farthest [expr {max($farthest, $before)}]
    set worst [expr {max($worst, $gap)}]
  }

  # Join the supplies first, since global_connect skips held cells
  global_connect
  foreach inst $held {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  puts [format "Port buffers: %d held beside their pins, the farthest from %.1f um, now at most %.1f um" \
    [llength $held] $farthest $worst]
  return $held
}

# The buffers that place holds
proc port_buffers::held {{skip {clk}}} {
  set block [ord::get_db_block]
  set insts {}
  foreach term [signal_ports $block] {
    if {[$term getName] in $skip} continue
    set inst [buffer_of $term]
    if {$inst ne "" && [$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Hand the buffers back to the flow once the tree is built and repaired, so
# that later repairs may size them and the placer may shift them a little
proc port_buffers::release {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  puts "Port buffers: [llength $insts] released after the tree"
}

# Each port's buffer and its distance from the pin. Before the tree is
# built, clk has no buffer yet and is skipped.
proc port_buffers::report {{skip {}}} {
  variable limit_um
  set block [ord::get_db_block]
  set failures 0
  puts [format "%-22s %-6s %-26s %-16s %9s" port dir buffer cell distance_um]
  foreach term [signal_ports $block] {
    if {[$term getName] in $skip} continue
    set inst [buffer_of $term]
    if {$inst eq ""} {
      puts [format "%-22s %-6s %-26s" [$term getName] [$term getIoType] "(none)"]
      puts "FAIL: port [$term getName] has no single buffer on its net"
      incr failures
      continue
    }
    set gap [distance $term $inst]
    puts [format "%-22s %-6s %-26s %-16s %9.1f" [$term getName] [$term getIoType] [$inst getName] \
      [[$inst getMaster] getName] $gap]
    if {$gap > $limit_um} {
      puts [format "FAIL: the buffer of %s stands %.1f um from its pin, over %.1f um" [$term getName] $gap $limit_um]
      incr failures
    }
  }
  return $failures
}
