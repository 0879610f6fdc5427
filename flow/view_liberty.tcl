# Timing model at one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Read the block at this corner alone
# With several corners in one session the fast model gets the slow
# clock-to-output delays, which hides hold misses at the top.
set key [string toupper [lindex [split $corner _] 0]]_LIB_FILES
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $views/chnl_top_$corner.spef

# Read the functional constraints, drivers as slews
# write_timing_model counts a port's driving cell into every arc, and the top
# adds its own driver in front of the model again. Its setup and hold values
# are single numbers, so each port instead gets the slew that its driver
# gives on the full layout, and each load of the port's net the block's
# arrival less what the top's driver gives into the pin's capacitance, with
# the block's slew (flow/port_slews.tcl). The port delays go too,
# because the model does not use them, and removing them after
# write_timing_model crashed the timer on their reference pins.
set model_sdc $views/work/chnl_top_${corner}_model.sdc
set in [open $views/chnl_top_func.sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set out [open $model_sdc w]
set dropped {set_driving_cell 0 set_input_delay 0 set_output_delay 0}
foreach line [split $text \n] {
  set command [lindex [split [string trim $line]] 0]
  if {[dict exists $dropped $command]} {
    dict incr dropped $command
    continue
  }
  puts $out $line
}
close $out
dict for {command count} $dropped {
  if {!$count} {
    error "no $command in $views/chnl_top_func.sdc"
  }
  puts "Dropped $count $command commands"
}
read_sdc $model_sdc
read_sdc $::env(VIEW_SLEWS)
file delete $model_sdc

# Write the model at nominal delay
# write_timing_model sets the SDC's derates aside while it measures. Its file
# gives the arcs and the nominal values, and every setup and hold value is
# measured again below with the derates and written over it.
set nominal_lib $views/work/chnl_top_${corner}_nominal.lib
write_timing_model -library_name chnl_top_$corner $nominal_lib
puts "Wrote $nominal_lib"

# Liberty text as lines and timing groups
proc liberty_chunks {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set chunks {}
  set pin ""
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0} {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
      } else {
        lappend chunks [list text $line]
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend chunks [list timing $pin $group]
    }
  }
  if {$depth} {
    error "unclosed timing group on pin $pin in $file"
  }
  return $chunks
}

# Type, related pin and tables of one timing group
proc timing_fields {lines} {
  set fields [dict create type "" related "" tables {}]
  set table ""
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set fields type $type
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set fields related $related
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set fields tables $table [split [string map {" " ""} $values] ,]
    }
  }
  return $fields
}

# A timing group with some tables' values replaced
proc timing_text {lines replacements} {
  set table ""
  set text {}
  foreach line $lines {
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
    if {[dict exists $replacements $table] && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
      set values [lmap value [dict get $replacements $table] {format %.5f $value}]
      set line "$head[join $values ,]$tail"
    }
    lappend text $line
  }
  return $text
}

# Collect the model's arcs, by input and by the clock edge that they check
# against. An input can meet both edges: trst_n resets the TAP's rising- and
# falling-edge registers.
set chunks [liberty_chunks $nominal_lib]
set checks {}
set outputs 0
foreach chunk $chunks {
  if {[lindex $chunk 0] ne "timing"} continue
  lassign $chunk - pin lines
  set fields [timing_fields $lines]
  set type [dict get $fields type]
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
    if {[dict exists $checks $pin $edge $check]} {
      error "$pin has two $check arcs at the $edge edge"
    }
    set values {}
    foreach rf {rise fall} {
      if {[dict exists $fields tables ${rf}_constraint]} {
        dict set values $rf [dict get $fields tables ${rf}_constraint]
      }
    }
    if {![dict size $values]} {
      error "no constraint in the $type arc of $pin"
    }
    dict set checks $pin $edge $check [list [dict get $fields related] $edge $values]
  } elseif {[regexp {^(rising|falling)_edge$} $type]} {
    incr outputs
  } elseif {![string match *_clock_tree_path $type]} {
    error "unexpected timing type $type on $pin"
  }
}
if {![dict size $checks] || !$outputs} {
  error "$nominal_lib holds no setup and hold or no clock-to-output arcs"
}
set edge_count 0
dict for {name edges} $checks {
  incr edge_count [dict size $edges]
  dict for {edge arcs} $edges {
    if {![dict exists $arcs setup] || ![dict exists $arcs hold]} {
      error "$name has no setup or no hold arc at the $edge edge"
    }
    set clock [lindex [dict get $arcs setup] 0]
    set hold_clock [lindex [dict get $arcs hold] 0]
    if {$hold_clock ne $clock} {
      error "$name has setup to $clock but hold to $hold_clock at the $edge edge"
    }
  }
}
puts "Model arcs: [dict size $checks] inputs with setup and hold at $edge_count clock edges, $outputs clock-to-output"

# Set the ports as write_timing_model does
# Each input arrives at the edge of its own clock that it is checked against,
# one edge at a time, and only the checks at that edge are measured. The
# uncertainty is left to the top.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# An input delay without -add_delay replaces the port's earlier one
proc arrive_at_edge {name clock edge} {
  set options [expr {$edge eq "falling" ? "-clock_fall" : ""}]
  set_input_delay 0 -clock [get_clocks $clock] {*}$options [get_ports $name]
}

# Worst slack from one edge of an input, at the checks of its own clock and edge only
proc input_slack {name rf delay clock edge} {
  set worst none
  set to [expr {$edge eq "falling" ? "-fall_to" : "-rise_to"}]
  foreach end [find_timing_paths -${rf}_from [get_ports $name] $to [get_clocks $clock] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    set end_clock [get_property [get_property $end endpoint_clock] name]
    if {$end_clock ne $clock} {
      error "$name reaches a check on $end_clock, not on $clock"
    }
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    error "no $delay path from $name $rf to the $edge edge of $clock"
  }
  return $worst
}

# Measure with the derates, then at nominal delay
# Setup is the capture period less the slack and hold the negative slack,
# which are write_timing_model's margins when the input arrives at the edge.
set measured {}
foreach analysis {derated nominal} {
  if {$analysis eq "nominal"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  dict for {name edges} $checks {
    dict for {edge arcs} $edges {
      set clock [lindex [dict get $arcs setup] 0]
      arrive_at_edge $name $clock $edge
      set period [get_property [get_clocks $clock] period]
      foreach rf [dict keys [lindex [dict get $arcs setup] 2]] {
        dict set measured $analysis $name $edge setup $rf [expr {$period - [input_slack $name $rf max $clock $edge]}]
      }
      foreach rf [dict keys [lindex [dict get $arcs hold] 2]] {
        dict set measured $analysis $name $edge hold $rf [expr {-[input_slack $name $rf min $clock $edge]}]
      }
    }
  }
  puts "Measured [dict size $checks] inputs at $edge_count clock edges, $analysis"
}

# Hold the nominal measurement to write_timing_model's values
set agree 0.002
set mismatches 0
dict for {name edges} $checks {
  dict for {edge arcs} $edges {
    foreach check {setup hold} {
      dict for {rf value} [lindex [dict get $arcs $check] 2] {
        set nominal [dict get $measured nominal $name $edge $check $rf]
        if {abs($nominal - $value) > $agree} {
          puts "Mismatch: $name $check $rf at the $edge edge measures [format %.5f $nominal] ns, the model holds $value ns"
          incr mismatches
        }
      }
    }
  }
}
if {$mismatches} {
  error "$mismatches values measure otherwise than write_timing_model gives them"
}
puts "Nominal measurement agrees with write_timing_model within $agree ns"

# Input values with the derates
set largest {setup 0.0 hold 0.0}
set largest_port {setup "" hold ""}
dict for {name edges} $checks {
  dict for {edge arcs} $edges {
    foreach check {setup hold} {
      foreach rf [dict keys [lindex [dict get $arcs $check] 2]] {
        set addition [expr {[dict get $measured derated $name $edge $check $rf] -
                            [dict get $measured nominal $name $edge $check $rf]}]
        if {$addition > [dict get $largest $check]} {
          dict set largest $check $addition
          dict set largest_port $check "$name $rf at the $edge edge"
        }
      }
    }
  }
}
foreach check {setup hold} {
  puts [format "Largest OCV addition to %s: %.3f ns at %s" $check [dict get $largest $check] [dict get $largest_port $check]]
  if {[dict get $largest $check] <= 0.0} {
    error "the derates add nothing to $check, so $views/chnl_top_func.sdc carries none"
  }
}

# Write the model with the derated setup and hold values
# The clock-to-output delays stay nominal. A timing group holds one table for
# both the early and the late path, and two groups on the same arc are merged
# into one by the timer, so the top's own derates must act on them.
set lib $views/chnl_top_$corner.lib
set out [open $lib w]
foreach chunk $chunks {
  if {[lindex $chunk 0] eq "text"} {
    set line [lindex $chunk 1]
    if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
      set line "$head\"Setup and hold values include the block's OCV derates and no clock uncertainty, clock-to-output delays are nominal. Written by flow/view_liberty.tcl.\";"
    }
    puts $out $line
    continue
  }
  lassign $chunk - pin lines
  set type [dict get [timing_fields $lines] type]
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
    set replacements {}
    foreach rf [dict keys [dict get $measured derated $pin $edge $check]] {
      dict set replacements ${rf}_constraint [list [dict get $measured derated $pin $edge $check $rf]]
    }
    set lines [timing_text $lines $replacements]
  }
  puts $out [join $lines \n]
}
close $out

# Read the written values back
set expected 0
dict for {name edges} [dict get $measured derated] {
  dict for {edge checks_of_edge} $edges {
    dict for {check values} $checks_of_edge {
      incr expected [dict size $values]
    }
  }
}
set written 0
foreach chunk [liberty_chunks $lib] {
  if {[lindex $chunk 0] ne "timing"} continue
  lassign $chunk - pin lines
  set fields [timing_fields $lines]
  if {[regexp {^(setup|hold)_(rising|falling)$} [dict get $fields type] -> check edge]} {
    dict for {rf value} [dict get $measured derated $pin $edge $check] {
      if {abs([lindex [dict get $fields tables ${rf}_constraint] 0] - $value) > 1e-5} {
        error "$lib holds another $check $rf value on $pin at the $edge edge than measured"
      }
      incr written
    }
  }
}
if {$written != $expected} {
  error "$lib holds $written derated setup and hold values, not $expected"
}
if {![string match {*comment*include the block's OCV*} [exec head -5 $lib]]} {
  error "no comment line in $lib"
}
puts "Wrote $lib with $written derated setup and hold values"
