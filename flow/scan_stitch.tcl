# Scan chain stitching

# Stop the flow with a message
proc scan_stitch_fail {message} {
  utl::error FLW 201 "scan_stitch: $message"
}

# Helpers on cells, pins and nets
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc liberty_kind {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return {port inversions} for the net that reaches an input pin, following
# buffers, inverters and integrated clock gates back to a top-level input.
proc trace_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set kind [liberty_kind $master]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      if {$kind eq "inverter"} {
        incr inversions
      }
      set net [[lindex [input_pins $inst] 0] getNet]
    } elseif {[[$driver getMTerm] getName] eq "GCLK" && [$master findMTerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return {}
}

# Match chnl_sync and chnl_reset_sync first stages by their register name
proc is_first_stage {inst} {
  return [regexp {(^|[./\\])stage_1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# Locate a flop by the center of its box
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order {inst x y} items in horizontal bands, alternating direction, from
# south to north or from north to south
proc serpentine {items upward min_band} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_high - $x_low, 1)}]
  set height [expr {max($y_high - $y_low, 1)}]

  # Band height that balances the sweeps against the zig-zag within a band
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $items]), $min_band)}]

  set keyed {}
  foreach item $items {
    lassign $item inst x y
    if {$upward} {
      set row [expr {int(($y - $y_low) / $band)}]
    } else {
      set row [expr {int(($y_high - $y) / $band)}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Greedy nearest neighbour walk from the given point
proc nearest_walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item inst x y
  }
  return $order
}

# Untangle crossings between nearby links (2-opt within a window), keeping
# both ends in place
proc untangle {items {window 30} {rounds 3}} {
  set count [llength $items]
  for {set round 0} {$round < $rounds} {incr round} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      lassign [lindex $items [expr {$i - 1}]] - ax ay
      lassign [lindex $items $i] - bx by
      set limit [expr {min($i + $window, $count - 1)}]
      for {set j [expr {$i + 1}]} {$j < $limit} {incr j} {
        lassign [lindex $items $j] - cx cy
        lassign [lindex $items [expr {$j + 1}]] - dx dy
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$after < $before} {
          set items [lreplace $items $i $j {*}[lreverse [lrange $items $i $j]]]
          lassign [lindex $items $i] - bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $items
}

# Move the last flop that is not a synchronizer's first stage to the end
proc fix_chain_end {items} {
  for {set index [expr {[llength $items] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $items $index 0]]} {
      set item [lindex $items $index]
      return [concat [lreplace $items $index $index] [list $item]]
    }
  }
  scan_stitch_fail "a chain holds nothing but synchronizer first stages"
}

# Sum the Manhattan length of a chain's links
proc chain_wire {items} {
  set total 0
  for {set index 1} {$index < [llength $items]} {incr index} {
    lassign [lindex $items [expr {$index - 1}]] - x0 y0
    lassign [lindex $items $index] - x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# Follow the scan_in port through buffers to the gate that makes scan_out,
# and return that gate's input pin
proc find_chain_gate {block bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL"} {
    scan_stitch_fail "no port scan_in\[$bit\]"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set loads [signal_loads $net]
    if {[llength $loads] != 1} {
      scan_stitch_fail "scan_in\[$bit\] has [llength $loads] loads on [$net getName], expected the scan_out gate alone\
        (is the database stitched already?)"
    }
    set pin [lindex $loads 0]
    set inst [$pin getInst]
    if {[liberty_kind [$inst getMaster]] ne "buffer"} {
      break
    }
    set net [[output_pin $inst] getNet]
  }

  # The gate's other input must come from test_mode
  set gated 0
  foreach other [input_pins $inst] {
    if {$other ne $pin && [lindex [trace_source $other] 0] eq "test_mode"} {
      set gated 1
    }
  }
  if {!$gated} {
    scan_stitch_fail "[$inst getName] after scan_in\[$bit\] is not gated by test_mode"
  }

  # Its output must reach scan_out through buffers and inverters
  set out_net [[output_pin $inst] getNet]
  set reached 0
  for {set depth 0} {$depth < 8 && $out_net ne "NULL"} {incr depth} {
    if {[lsearch -exact [lmap b [$out_net getBTerms] {$b getName}] "scan_out\[$bit\]"] >= 0} {
      set reached 1
      break
    }
    set loads [signal_loads $out_net]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {[liberty_kind [$next getMaster]] eq "other"} {
      break
    }
    set out_net [[output_pin $next] getNet]
  }
  if {!$reached} {
    scan_stitch_fail "[$inst getName] after scan_in\[$bit\] does not drive scan_out\[$bit\]"
  }
  return $pin
}

# Get a flop's Q net, with a new net on an open Q
proc flop_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

set block [ord::get_db_block]
set chain_count 7

# Find the scan flops and their clocks
set flops {clk {} tck {}}
set falling {}
set unplaced 0
set plain_registers {}
set register_masters {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![dict exists $register_masters $name]} {
      set clocked 0
      foreach pin [get_lib_pins -quiet */$name/*] {
        if {[get_property $pin is_register_clock]} {
          set clocked 1
        }
      }
      dict set register_masters $name $clocked
    }
    if {[dict get $register_masters $name]} {
      lappend plain_registers [$inst getName]
    }
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set source [trace_source [$inst findITerm CLK]]
  if {[llength $source] != 2} {
    scan_stitch_fail "clock of [$inst getName] has no driver"
  }
  lassign $source port inversions
  if {$port ni {clk tck}} {
    scan_stitch_fail "clock of [$inst getName] comes from $port, not from clk or tck"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    scan_stitch_fail "[$inst getName] has its scan input connected already"
  }
  lassign [flop_center $inst] x y
  dict lappend flops $port [list $inst $x $y]
  if {$inversions % 2} {
    if {$port eq "clk"} {
      scan_stitch_fail "[$inst getName] is clocked on the falling edge of clk"
    }
    dict set falling $inst 1
  }
}
if {[llength $plain_registers] > 0} {
  scan_stitch_fail "[llength $plain_registers] registers have no scan twin, such as [lindex $plain_registers 0]"
}
if {$unplaced > 0} {
  scan_stitch_fail "$unplaced scan flops are not placed yet"
}

set clk_flops [dict get $flops clk]
set tck_flops [dict get $flops tck]
set census "[llength $clk_flops] scan flops on clk and [llength $tck_flops] on tck ([dict size $falling] on its falling edge)"
puts $census

# Split the clk flops into vertical strips of equal count, west to east.
# Each chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the scan pins.
set clk_flops [lsort -integer -index 1 $clk_flops]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total [llength $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set strip [lrange $clk_flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [concat [serpentine $west 1 $row_height] [serpentine $east 0 $row_height]]
  lappend chains [fix_chain_end [untangle $order]]
  set start $end
}

# The tck chain takes its falling-edge flops first, each group in a walk
# from the south edge
set negative {}
set positive {}
foreach item $tck_flops {
  if {[dict exists $falling [lindex $item 0]]} {
    lappend negative $item
  } else {
    lappend positive $item
  }
}
set die [$block getDieArea]
set x_start [expr {([$die xMin] + [$die xMax]) / 2}]
set y_start [$die yMin]
if {[llength $negative] > 0} {
  set negative [untangle [nearest_walk $negative $x_start $y_start]]
  lassign [lindex $negative end] - x_start y_start
}
set positive [untangle [nearest_walk $positive $x_start $y_start]]
if {[llength $positive] > 0} {
  set positive [fix_chain_end $positive]
} else {
  set negative [fix_chain_end $negative]
}
lappend chains [concat $negative $positive]

# Connect scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  scan_stitch_fail "no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
foreach item [concat $clk_flops $tck_flops] {
  set pin [[lindex $item 0] findITerm SCE]
  $pin disconnect
  $pin connect $enable_net
}
set enables [llength [signal_loads $enable_net]]
append census ", with $enables scan enables on scan_en"

# Stitch each chain between its port and its scan_out gate
set lines {}
lappend lines [format "%-5s  %-6s  %6s  %9s  %s" chain domain length wire_um "first flop, last flop"]
set bit 0
foreach chain $chains {
  set gate_pin [find_chain_gate $block $bit]
  set net [$gate_pin getNet]
  foreach item $chain {
    set inst [lindex $item 0]
    [$inst findITerm SCD] connect $net
    set net [flop_output_net $block $inst]
  }
  $gate_pin disconnect
  $gate_pin connect $net

  set domain [expr {$bit < $chain_count ? "clk" : "tck"}]
  set wire [expr {[chain_wire $chain] / double([$block getDbUnitsPerMicron])}]
  set first [[lindex $chain 0 0] getName]
  set last [[lindex $chain end 0] getName]
  lappend lines [format "%-5d  %-6s  %6d  %9.0f  %s, %s" $bit $domain [llength $chain] $wire $first $last]
  incr bit
}

# Summary
set summary [join $lines "\n"]
puts "Scan chains"
puts $summary
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set report_path [file join $::env(REPORTS_DIR) scan_chains.rpt]
} else {
  set report_path scan_chains.rpt
}
set report [open $report_path w]
puts $report "Scan chains of [$block getName]"
puts $report ""
puts $report "$census."
puts $report ""
puts $report $summary
close $report
puts "Wrote $report_path"
