# Timing repair after the tree

# Note the port buffers held since placement
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
set port_held [port_buffers::held]

# Split clock nets over the fanout limit
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]

# Size every clock driver below the trunk for its load, the taps included,
# then pad the taps to the latest one
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_size::size_levels [clock_size::tree_drivers] tree
clock_trunk::rebalance
detailed_placement

# Open the port buffers to repair but keep them in place. Hold repair stops
# the flow with RSZ-3009 where it buffers a port net in front of a dont_touch
# buffer.
set port_masters {}
foreach inst $port_held {
  $inst setDoNotTouch 0
  lappend port_masters [$inst getMaster]
}

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(CHNL_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

# Free the port buffers that repair resized or put behind a delay cell. Held
# where it stood, a larger cell at the core edge would reach outside the
# core. A buffer behind a hold repair's delay cell is no longer its port's
# first cell and leaves its spot to the delay cell.
set freed 0
foreach inst $port_held master $port_masters {
  set first 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} {
      set first 1
    }
  }
  if {!$first || [$inst getMaster] ne $master} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Port buffers: $freed freed after repair"

# Hold the delay cells that hold repair put between a port and its buffer
# beside the pin as well, and the resized buffers. Legalization had left one
# delay cell 42 um away.
lappend port_held {*}[port_buffers::place]

detailed_placement
check_placement -verbose

# Release the port buffers
port_buffers::release $port_held
