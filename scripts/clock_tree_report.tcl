# Clock tree report

set corner $::env(TREE_CORNER)
set db $::env(TREE_DB)
set key [string toupper [lindex [split $corner _] 0]]_LIB_FILES

# Load one corner
read_db $db
foreach lib $::env($key) {
  read_liberty $lib
}
read_sdc $::env(CHNL_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics "SPEF [file tail $::env(TREE_SPEF)]"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock tree report: [file tail $db] at $corner, $parasitics"

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Output net of a tree cell, if it is a clock net, or NULL
proc clock_output {inst {any_type 0}} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ($any_type || [$net getSigType] eq "CLOCK")} {
      return $net
    }
  }
  return NULL
}

# Output net of a repeater that drives register clock pins, such as the
# inverters ahead of falling-edge flops, or NULL
proc register_clock_output {inst} {
  set net [clock_output $inst 1]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      return $net
    }
  }
  return NULL
}

proc group_of {name} {
  switch -glob $name {
    clk_trunk_*_pad_* { return pad }
    clk_trunk_* { return trunk }
    clk_tap_* { return tap }
    clk_split_* { return split }
    default { return tree }
  }
}

# Walk each clock from its port
set worst_slew 0.0
set worst_pin ""
set cells {}
set leaves {}
set problems 0
set diodes {}
foreach clock {clk tck} {
  set port [get_property [get_clocks $clock] sources]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [get_nets [[$bterm getNet] getName]]
  set front [list [list $net 0 0]]

  # A register behind an odd number of inverters is clocked by the falling
  # edge, and its rising clock pin is counted from that edge. The walk counts
  # the inverters, since the insertion delay of clk reaches half its period.
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set arrivals {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level inverted
      set sinks 0
      set driver ""
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set slew [pin_slew $pin]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
        set out_net [clock_output $inst]
        set repeater [expr {[get_property [get_lib_cells -of_objects $inst] is_buffer] || [string match *inv* $master]}]
        if {$repeater && $out_net eq "NULL"} {
          set out_net [register_clock_output $inst]
        }
        if {$repeater && $out_net ne "NULL"} {
          set name [get_full_name $inst]
          set kind [group_of $name]
          dict incr cells [list $kind [expr {$level + 1}] $master]
          lappend next [list [get_nets [$out_net getName]] [expr {$level + 1}] \
            [expr {[string match *inv* $master] ? !$inverted : $inverted}]]
        } elseif {$repeater} {
          continue
        } elseif {[string match *antenna* $master]} {
          dict incr diodes $clock
        } elseif {[string match *lgcp* $master]} {
          dict incr cells [list gate [expr {$level + 1}] $master]
          lappend next [list [get_nets [[clock_output $inst 1] getName]] [expr {$level + 1}] $inverted]
        } else {
          incr sinks
          set arrival [get_property $pin arrival_max_rise]
          if {$inverted} {
            set arrival [expr {$arrival - $half_period}]
          }
          lappend arrivals [list $arrival [get_full_name $pin]]
        }
      }
      if {$sinks} {
        dict lappend leaves $clock $sinks
      }
    }
    set front $next
  }
  if {![llength $arrivals]} {
    puts "Clock tree report: ERROR, $clock reaches no sinks"
    incr problems
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  puts [format "%s: %d sinks, insertion delay %.3f to %.3f ns, skew %.3f ns, %d antenna diodes left out" $clock \
    [llength $arrivals] $early $late [expr {$late - $early}] [expr {[dict exists $diodes $clock] ? [dict get $diodes $clock] : 0}]]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
}

# Cells by group, level and type
puts ""
puts [format "%-6s %5s %-22s %6s" group level cell count]
set total 0
foreach entry [lsort [dict keys $cells]] {
  lassign $entry kind level master
  set count [dict get $cells $entry]
  incr total $count
  puts [format "%-6s %5d %-22s %6d" $kind $level $master $count]
}
set by_master {}
dict for {entry count} $cells {
  dict incr by_master [lindex $entry 2] $count
}
puts ""
dict for {master count} $by_master {
  puts [format "%-22s %6d" $master $count]
}
puts [format "%-22s %6d" total $total]

# Sinks per leaf
puts ""
dict for {clock counts} $leaves {
  set histogram {}
  foreach count $counts {
    dict incr histogram $count
  }
  set text [lmap size [lsort -integer [dict keys $histogram]] {format "%d:%d" $size [dict get $histogram $size]}]
  puts "$clock sinks per driver (sinks:drivers): [join $text { }]"
}

# Slew against the target
puts ""
puts [format "Largest clock pin slew %.3f ns at %s" $worst_slew $worst_pin]
set slew_limit [expr {[info exists ::env(TREE_SLEW_LIMIT)] ? $::env(TREE_SLEW_LIMIT) : ""}]
if {$slew_limit ne "" && $worst_slew > $slew_limit} {
  puts "Clock tree report: FAIL, clock slew over the target"
  incr problems
}
if {$problems} {
  exit 1
}
puts "Clock tree report: pass"
