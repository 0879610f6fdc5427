# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# Join supply pins that the flow left on no net. global_connect skips held
# instances, so each such instance is released for it and held again.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend held $inst
      break
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Supply pins joined on [llength $held] held instances"

# Extraction and reports
# Extract in a session of its own. extract_parasitics reorders the wires it
# reads, and routing from the result fails on non-orthogonal wires (DRT-1010).
# The kit's rules give typical wires. Sign-off spreads their capacitance by
# 12 percent, up at the slow corner and down at the fast one, so each corner
# reads a copy of the SPEF with its capacitance unit scaled.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
proc extract_routed { odb name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::extract_script >@ stdout 2>@ stderr
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} $::env(ECO_WIRE_CAP_SCALES) {
    set corner_spef $::env(RESULTS_DIR)/${name}_$corner.spef
    set out [open $corner_spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    log_cmd read_spef -corner $corner $corner_spef
  }
}

proc count_violators { args } {
  sta::redirect_string_begin
  report_check_types {*}$args -violators -no_line_splits
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc count_endpoints { side corner } {
  llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
             -group_path_count 100000 -endpoint_path_count 1]
}

proc report_eco { name } {
  set report $::env(REPORTS_DIR)/$name.rpt
  file delete $report
  foreach corner $::env(CORNERS) {
    set counts [list "setup [count_endpoints max $corner]" "hold [count_endpoints min $corner]"]
    foreach {check option} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
      lappend counts "$check [count_violators $option -scenes $corner]"
    }
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
    puts "$name $corner: setup $setup, hold $hold, violators [join $counts {, }]"
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -no_line_splits >> $report
  }
}

# Pin and placement records
proc instance_place { inst } {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc signal_nets { block } {
  lmap net [$block getNets] { if {[$net getSigType] in {POWER GROUND}} continue; set net }
}

# Time the routed block
# The constraints come after the parasitics, so that the port delays count
# from the clock arrivals on the extracted wires, as in sign-off.
extract_routed $::env(ECO_FROM) 6_eco_before
set ::clock_tree_built 1
log_cmd read_sdc $::env(CHNL_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach net [sta::find_all_clk_nets] {
  $net setDoNotTouch 1
}
report_eco before

# Clock slew on the routed wires
# The tree was sized on placement estimates, and a routed clock net can come
# out longer than estimated. Each clock driver that is open to sizing (tree
# buffers and taps; the held trunk aside) and whose slowest load pin at the
# slow corner is over the limit goes up one size, or two where the slew is
# over 1.5 times the limit. The resizer estimates the swapped cells' nets
# from their placement, as it does the nets that repair changes.
set clock_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [clock_size::sta_name [[$load getInst] getName]]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
proc clock_drivers {} {
  set drivers {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [[$inst getMaster] getName] in $::clock_masters} {
        lappend drivers $inst
      }
    }
  }
  return [lsort -unique $drivers]
}
proc worst_clock_slew {} {
  set worst 0.0
  set at ""
  foreach inst [clock_drivers] {
    set slew [clock_slew $inst]
    if {$slew > $worst} {
      set worst $slew
      set at [$inst getName]
    }
  }
  return [list $worst $at]
}
proc size_clock_drivers { limit } {
  set slow [lindex $::env(CORNERS) 0]
  set sized {}
  foreach inst [clock_drivers] {
    set slew [clock_slew $inst]
    if {$slew <= $limit} continue
    set index [lsearch -exact $::clock_masters [[$inst getMaster] getName]]
    set steps [expr {$slew > 1.5 * $limit ? 2 : 1}]
    set master [lindex $::clock_masters [expr {min($index + $steps, [llength $::clock_masters] - 1)}]]
    if {$master eq [[$inst getMaster] getName]} continue
    lappend sized [format "%s %s to %s (%.3f ns)" [$inst getName] [[$inst getMaster] getName] $master $slew]
    replace_cell [get_cells [clock_size::sta_name [$inst getName]]] $master
  }
  puts "Clock drivers over [format %.3f $limit] ns at $slow sized up: [llength $sized]"
  foreach line $sized {
    puts "  $line"
  }
}

# The cell two sizes up of a master's own kind, or the largest one
proc larger_master { master } {
  if {![regexp {^(.*)_(\d+)$} $master -> kind size]} {
    return ""
  }
  set larger {}
  foreach candidate [get_lib_cells -quiet */${kind}_*] {
    set name [get_name $candidate]
    if {[regexp "^${kind}_(\\d+)\$" $name -> other] && $other > $size && [lsearch -exact $larger $other] < 0} {
      lappend larger $other
    }
  }
  if {![llength $larger]} {
    return ""
  }
  set larger [lsort -integer $larger]
  return ${kind}_[lindex $larger [expr {min(1, [llength $larger] - 1)}]]
}

# Signal drivers of the pins over their slew limit on the extracted wires
# repair_design judges a net that it would rebuffer by its placement
# estimate, and run r20 kept one 400 um net into a macro pin at 0.639 ns
# against its 0.595 ns limit through two rounds. Each such driver goes up
# two sizes of its own kind.
proc size_slew_drivers {} {
  set slow [lindex $::env(CORNERS) 0]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits -scenes $slow
  set text [sta::redirect_string_end]
  set sized {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set target [larger_master $master]
    if {$target eq ""} continue
    replace_cell $cell $target
    lappend sized "[get_full_name $cell] $master to $target (at $pin_name)"
  }
  puts "Drivers of pins over their slew limit at $slow sized up: [llength $sized]"
  foreach line $sized {
    puts "  $line"
  }
}

# Drivers of pins over their capacitance limit on the extracted wires
# repair_design judges such a net by its placement estimate as well, and run
# r22 kept a macro's data output at 69.4 fF against its 64 fF limit. A macro
# can't be sized, so a buffer goes in beside its pin and takes the net's
# loads. Other drivers go up two sizes of their kind.
set ::eco_cap_buffers 0
proc fix_cap_drivers {} {
  set block [ord::get_db_block]
  set slow [lindex $::env(CORNERS) 0]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -no_line_splits -scenes $slow
  set text [sta::redirect_string_end]
  set fixed {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set box [$iterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set index [incr ::eco_cap_buffers]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
        -location [list $x $y] -buffer_name eco_cap_buffer_$index -net_name eco_cap_net_$index
      lappend fixed "$pin_name: an sg13g2_buf_8 beside the pin"
      continue
    }
    set master [get_property $cell ref_name]
    set target [larger_master $master]
    if {$target eq ""} continue
    replace_cell $cell $target
    lappend fixed "[get_full_name $cell] $master to $target (at $pin_name)"
  }
  puts "Drivers of pins over their capacitance limit at $slow mended: [llength $fixed]"
  foreach line $fixed {
    puts "  $line"
  }
}

# One round of repair on the extracted wires, ending with the changed nets
# routed, the trunk routed again on its own layers and antennas repaired
source [file join [file dirname [file normalize [info script]]] clock_size.tcl]
source [file join [file dirname [file normalize [info script]]] trunk_route.tcl]
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt

# Route the changed nets
# DRT-1231 stops the router on a pin that a new cell left without an access
# point, often on a net that was not changed. The wires of each net it names
# go, and the router runs again.
proc route_eco { block route_args } {
  for {set pass 0} {$pass < 4} {incr pass} {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$route_args } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [regexp -all -inline {[^\n]*DRT-1231[^\n]*} $output] {
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set iterm [$block findITerm $word]
        set net [expr {$iterm eq "NULL" ? [$block findNet $word] : [$iterm getNet]}]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
    }
    if {$nets eq {}} {
      error $message
    }
    puts "Rerouting [lsort -unique $nets] after DRT-1231"
  }
  error "Detailed routing failed after $pass passes"
}

# Move the cells that scripts/rail_check.py --moves lists one row away from
# the Metal1 rail whose span between two via stacks, or from a rail end to
# its stack, carries more than its current limit. Each cell goes to the same
# x in the row on the side of the cell that the rail is not on, snapped to
# the nearest site there that overlaps only movable signal cells, and is held
# there while the round's legalization moves those cells aside. (Left to the
# legalizer, a moved cell went back to the site that it had just freed, and
# the nearest free site of the dense row was 160 um away.)
proc movable_cell { inst } {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc rail_spot { block row width x } {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set low_y [$box yMin]
  set high_y [$box yMax]
  set near {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMin] < $high_y && [$other yMax] > $low_y && abs([$other xMin] - $x) < 100 * $site} {
      lappend near [list [$other xMin] [$other xMax] $inst [movable_cell $inst]]
    }
  }
  set last [expr {([$box xMax] - $width - [$box xMin]) / $site}]
  set start [expr {min(max(($x - [$box xMin]) / $site, 0), $last)}]
  for {set step 0} {$step < 80} {incr step} {
    foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
      if {$index < 0 || $index > $last} continue
      set low [expr {[$box xMin] + $index * $site}]
      set high [expr {$low + $width}]
      set displaced {}
      set clear 1
      foreach entry $near {
        lassign $entry from to inst movable
        if {$from < $high && $to > $low} {
          if {!$movable} {
            set clear 0
            break
          }
          lappend displaced $inst
        }
      }
      if {$clear} {
        return [list $low $displaced]
      }
    }
  }
  return ""
}

proc move_rail_cells { block } {
  if {![info exists ::env(ECO_RAIL_MOVES)] || $::env(ECO_RAIL_MOVES) eq ""} {
    return
  }
  set in [open $::env(ECO_RAIL_MOVES)]
  set lines [lrange [split [string trim [read $in]] \n] 1 end]
  close $in
  foreach line $lines {
    lassign [split $line \t] name direction current
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "rail move: no instance $name"
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {$direction eq "up"} {
      set y [expr {$y + [$master getHeight]}]
    } elseif {$direction eq "down"} {
      set y [expr {$y - [$master getHeight]}]
    } else {
      error "rail move: direction $direction of $name is neither up nor down"
    }

    # The rows are cut at the macros, so several can stand at one height
    set best ""
    foreach row [$block getRows] {
      if {[$row getBBox] eq "NULL" || [[$row getBBox] yMin] != $y} continue
      set spot [rail_spot $block $row [$master getWidth] $x]
      if {$spot ne "" && ($best eq "" || abs([lindex $spot 0] - $x) < abs([lindex $best 0] - $x))} {
        set best [concat $spot [list $row]]
      }
    }
    if {$best eq ""} {
      error "rail move: no spot in a row at [ord::dbu_to_microns $y] um for $name"
    }
    lassign $best x displaced row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::rail_moved $inst
    foreach other $displaced {
      lappend ::rail_displaced $other
    }
    puts "Rail move: $name ($current uA) one row $direction, to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, [llength $displaced] cells to move aside"
  }
  puts "Rail moves: [llength $lines] cells"
}

proc count_diodes { block } {
  set count 0
  foreach inst [$block getInsts] {
    if {[macro_diodes::is_diode $inst]} {
      incr count
    }
  }
  return $count
}

# repair_antennas -ratio_margin narrows only the partial ratios, and the
# kit gives each metal layer a cumulative ratio alone (200, or more where a
# diffusion joins below). For the repair, each layer's cumulative ratio is
# narrowed by the margin in the session's technology, and put back after it,
# so that the written database keeps the kit's values.
proc repair_antennas_inside { margin } {
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set ratio [$rule getCAR]
    if {$ratio > 0} {
      lappend saved $rule $ratio
      $rule setCAR [expr {$ratio * (1.0 - $margin / 100.0)}]
    }
  }
  set failed [catch {repair_antennas -ratio_margin $margin -diode_only} result options]
  foreach {rule ratio} $saved {
    $rule setCAR $ratio
  }
  if {$failed} {
    return -options $options $result
  }
  return $result
}

proc repair_round { block round route_args } {
  # Record pins and places
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [instance_place $inst]
  }
  set pins {}
  foreach net [signal_nets $block] {
    dict set pins [$net getName] [net_pins $net]
  }

  # Start incremental global routing
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_routing_layers -clock Metal4-Metal5
  log_cmd global_route -start_incremental

  # Keep the extracted parasitics for repair
  # Without a source the resizer times the nets it changes by wire load
  # models (EST-0027). It keeps the extracted wires of the other nets and
  # estimates changed ones from their placement. Global route estimates stop
  # repair_design (RSZ-0074), as the routes read back from the guides miss
  # some pins.
  est::set_parasitics_src placement

  # Clock drivers first, so that the repairs time the clock as it will be
  size_clock_drivers $::env(ECO_CLOCK_SLEW_LIMIT)

  # Repair slew, capacitance and fanout
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  size_slew_drivers
  fix_cap_drivers

  # Repair setup, then hold
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  log_cmd mend_hold $::env(ECO_HOLD_MARGIN)
  report_worst_slack -min
  report_worst_slack -max

  # Cells off the rails over their current limit, in the first round
  set ::rail_moved {}
  set ::rail_displaced {}
  if {$round == 1} {
    move_rail_cells $block
  }

  # Diodes for memory pins and gates that the repairs put on new nets, then
  # buffers that split the nets that the diodes take over the fanout limit of
  # 8, each pin with its diode (flow/macro_diodes.tcl). The diodes and
  # buffers are new cells, so legalization places them.
  macro_diodes::add $block $macro_diodes::keep
  macro_diodes::split_fanout $block 8
  global_connect

  # Legalize only new and resized cells, and those that a moved cell displaced
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name] || $inst in $::rail_displaced} continue
    if {[dict get $places $name] eq [instance_place $inst] || $inst in $::rail_moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove the wires of nets whose pins changed or moved
  set changed {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [instance_place $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Round $round: rerouting [dict size $changed] nets"

  # Finish incremental global routing and route
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  source $::env(PRE_DETAIL_ROUTE_TCL)
  route_eco $block $route_args

  # Route the clock trunk again on its own layers, then repair antennas. The
  # clock nets are released for the antenna pass, since antenna repair cannot
  # put a diode on a held net. The router's passes after a repair can take
  # trunk nets off their layers again, so the trunk is routed again after
  # each pass, and the antennas are checked on that. The repair keeps
  # ECO_ANTENNA_MARGIN percent inside each limit (repair_antennas_inside),
  # since the kit's deck on the GDS reads a little more than check_antennas
  # on the abstracts (make antenna-check).
  trunk_route::run $::env(REPORTS_DIR)/6_eco_trunk_drc.rpt
  foreach net [sta::find_all_clk_nets] {
    $net setDoNotTouch 0
  }
  # repair_antennas returns true even where it finds nothing to repair, so
  # the loop ends at the first pass that adds no diode. Jumpers are left out,
  # so that a repair always adds a diode.
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr pass} {
    set diodes [count_diodes $block]
    repair_antennas_inside $::env(ECO_ANTENNA_MARGIN)
    if {[count_diodes $block] == $diodes} {
      break
    }
    route_eco $block $route_args
    trunk_route::run $::env(REPORTS_DIR)/6_eco_trunk_drc.rpt
  }
  foreach net [sta::find_all_clk_nets] {
    $net setDoNotTouch 1
  }
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
}

# Mend the hold endpoints that repair_timing left
# repair_timing gives up on an endpoint (RSZ-0064) when no buffer on the
# driver's net fixes it without a setup loss on another load. A delay cell in
# front of the one load does, wherever that load's setup slack pays for it.
# insert_buffer crashes without -buffer_name and -net_name.
proc mend_hold { margin } {
  set fast [lindex $::env(CORNERS) end]
  set mended 0
  foreach end [find_timing_paths -path_delay min -scenes $fast -slack_max $margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} needed {1.5 0.8 0.3} {
      if {$setup > $needed} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
        incr mended
        break
      }
    }
  }
  puts "Hold mended at $mended endpoints"
}

# Repair in rounds, each on the wires that the last one routed, until setup
# at the slow corner, hold at every corner and the clock slew meet their
# targets and no pin is over its slew, capacitance or fanout limit at the
# slow corner. A round's
# repair estimates the nets it changes from their placement, and their
# routes can come out longer: in run r15 one round left a filter bank path
# at +0.076 ns after routing, which it had repaired to +0.145 ns on its
# estimate.
log_cmd remove_fillers
set slow [lindex $::env(CORNERS) 0]
for {set round 1} {1} {incr round} {
  repair_round $block $round $route_args
  set round_odb $::env(RESULTS_DIR)/6_eco_round.odb
  write_db $round_odb
  extract_routed $round_odb 6_eco_round_$round
  file delete $round_odb
  log_cmd read_sdc $::env(CHNL_FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_eco round_$round
  # Slacks in the user's unit (ns)
  set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $slow] max] 4]
  set hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 4}]]
  lassign [worst_clock_slew] clock_slew clock_slew_at
  puts [format "Round %d: setup %.3f ns at %s, hold %.3f ns, clock pin slew %.3f ns at %s's loads" \
    $round $setup $slow $hold $clock_slew $clock_slew_at]
  set slew_pins [count_violators -max_slew -scenes $slow]
  set cap_pins [count_violators -max_capacitance -scenes $slow]
  set fanout_pins [count_violators -max_fanout -scenes $slow]
  puts "Round $round: $slew_pins pins over their slew limit, $cap_pins over their capacitance limit,\
    $fanout_pins over their fanout limit at $slow"
  if {$setup >= $::env(ECO_SETUP_TARGET) && $hold >= $::env(ECO_HOLD_TARGET) && $clock_slew <= $::env(ECO_CLOCK_SLEW_LIMIT)
      && $slew_pins == 0 && $cap_pins == 0 && $fanout_pins == 0} {
    puts "Round $round meets the targets"
    break
  }
  if {$round >= $::env(ECO_ROUNDS)} {
    puts "Round $round misses the targets, and no rounds are left"
    break
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill and connect
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the repaired block
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the repaired block
extract_routed $::env(RESULTS_DIR)/6_1_fill.odb 6_eco_after
report_eco after
