# Pins by edge

set keepout 15.12

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Pins of a port, a bus from its highest bit down
proc port_pins {block base} {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits $bit
    }
  }
  return [lmap bit [lsort -integer -decreasing $bits] {string cat $base "\[$bit\]"}]
}

proc pin_list {block bases} {
  set pins {}
  foreach base $bases {
    lappend pins {*}[port_pins $block $base]
  }
  return $pins
}

# Lowest macro edge on each side of the die
set west_floor [$die yMax]
set east_floor [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $middle} {
    set west_floor [expr {min($west_floor, [$box yMin])}]
  } else {
    set east_floor [expr {min($east_floor, [$box yMin])}]
  }
}
set west_top [expr {[ord::dbu_to_microns $west_floor] - $keepout}]
set east_top [expr {[ord::dbu_to_microns $east_floor] - $keepout}]

# Converter side, below the west group
set west_pins [pin_list $block {clk rst_n s_adc_tvalid s_adc_tdata}]
set_io_pin_constraint -pin_names $west_pins -region left:0-$west_top

# Sequencer side, below the east group, north to south in the interface's
# order. The placer orders a group from south to north, so the list is reversed.
set east_pins [pin_list $block {m_tone_tvalid m_tone_tlast m_tone_tuser m_tone_tdata
  s_cfg_tready s_cfg_tvalid s_cfg_tlast s_cfg_tdata}]
set_io_pin_constraint -pin_names [lreverse $east_pins] -region right:0-$east_top -group -order

# Test access on the south edge
set south_pins [pin_list $block {tck trst_n tms tdi tdo bsr_select bsr_capture bsr_shift
  bsr_update bsr_mode bsr_tdo test_mode scan_en scan_in scan_out}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set constrained [llength [concat $west_pins $east_pins $south_pins]]
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
puts "Pin constraints cover $constrained of $ports signal ports"
