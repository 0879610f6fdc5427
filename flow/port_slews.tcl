# Input port drive at one corner

# A driving cell can't be removed from a session again, so the slews and
# port nets that the drivers give are measured here, apart from the timing
# model.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

set key [string toupper [lindex [split $corner _] 0]]_LIB_FILES
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $views/chnl_top_$corner.spef

# Read the functional constraints without the port delays
set port_sdc $views/work/chnl_top_${corner}_ports.sdc
set in [open $views/chnl_top_func.sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set out [open $port_sdc w]
foreach line [split $text \n] {
  if {[lindex [split [string trim $line]] 0] in {set_input_delay set_output_delay}} continue
  puts $out $line
}
close $out
read_sdc $port_sdc
file delete $port_sdc

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $ports $name]} {
    dict set ports $name $port
  }
}
set out [open $::env(VIEW_SLEWS) w]

# Write each port's slew as an input transition
dict for {name port} $ports {
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    puts $out "set_input_transition -$edge $slew \[get_ports {$name}\]"
  }
}

# Time each port net from an arrival at 0, nominal
# The top times its driver into the model's pin capacitance as one lump, and
# the model session starts the arcs with a ramp at the pin. On a long port net
# that ramp reads the wire slower than the block's driver does (tck's buffer
# 660 um from its pin gave every tck arc 13 ps of latency that the block
# lacks). Each load therefore gets the block's arrival less the lumped
# driver's as its wire delay, and the block's slew.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set data_ports [dict values [dict filter $ports script {name port} {expr {$name ni $clock_ports}}]]
set_input_delay 0 $data_ports
report_worst_slack -max

# Find the loads of every port net that switches
set block [ord::get_db_block]
set loads {}
dict for {name port} $ports {
  set net [[$block findBTerm $name] getNet]
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"]
  set constant 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set constant 1
    }
  }
  if {$constant || ![llength $pins]} continue
  dict set loads $name $pins
}

proc load_timing {loads} {
  set values {}
  dict for {name pins} $loads {
    foreach pin $pins {
      foreach min_max {min max} {
        foreach rf {rise fall} {
          set arrival [get_property $pin arrival_${min_max}_$rf]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no $min_max $rf arrival at [get_full_name $pin] on the net of $name"
          }
          dict set values $name [get_full_name $pin] $min_max $rf \
            [list $arrival [get_property $pin slew_${min_max}_$rf]]
        }
      }
    }
  }
  return $values
}

# Time the loads on the extracted nets, then with the driver into one lump
set extracted [load_timing $loads]
set_delay_calculator lumped_cap
set lumped [load_timing $loads]

# Write the wire delays and slews of the loads
set largest 0.0
set largest_at ""
dict for {name pins} $extracted {
  dict for {pin timing} $pins {
    dict for {min_max edges} $timing {
      dict for {rf values} $edges {
        lassign $values arrival slew
        set delay [expr {$arrival - [lindex [dict get $lumped $name $pin $min_max $rf] 0]}]
        if {abs($delay) > abs($largest)} {
          set largest $delay
          set largest_at "$name at $pin"
        }
        set delay [format %.6f $delay]
        set slew [format %.6f $slew]
        puts $out "set_assigned_delay -net -$rf -$min_max -from \[get_ports {$name}\] -to \[get_pins {$pin}\] $delay"
        puts $out "set_assigned_transition -$rf -$min_max $slew \[get_pins {$pin}\]"
      }
    }
  }
}
close $out
puts "Wrote the slews of [dict size $ports] input ports and the nets of [dict size $loads] to $::env(VIEW_SLEWS)"
puts [format "Largest wire delay beyond the lumped driver: %.4f ns (%s)" $largest $largest_at]
