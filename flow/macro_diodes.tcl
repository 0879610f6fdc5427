# Antenna diodes at the memories' pins
#
# OpenROAD's antenna check reads a memory's pins from its abstract, which
# gives each input's gate area and the pin's own Metal2 but none of the
# memory's inner wiring on the layers above. The kit's rule counts that
# wiring, up to 41% of the limit on the address inputs, and a driver or a
# diode only from the metal layer that joins it to the gate. A net into a
# memory input can so break the rule in the GDS while check_antennas passes,
# and so can a net from a memory output to a gate, whose driver joins it only
# through the memory's pin. An sg13g2_antennanp therefore goes beside every
# input pin of a memory and beside every gate that a memory output drives.
#
# macro_diodes::add adds the diodes that a pin lacks: a pin counts as served
# where its net already has a diode within a given distance of it,
# macro_diodes::reach when the diodes first go in. Legalization can take a
# diode further from its pin where the pins stand dense (up to 24.5 um in
# the first trial, in front of the two-port memory), so a later call after a
# repair passes macro_diodes::keep and adds diodes only for pins that moved
# onto a new net or whose diode is further. New diodes are left PLACED for
# the caller's legalization.

namespace eval macro_diodes {
  variable master_name sg13g2_antennanp
  # A diode on the pin's net within this distance (um) serves the pin when
  # the diodes first go in, and within the second after legalization
  variable reach 12.0
  variable keep 30.0
  # Clearance (um) from a memory's pin edge: the pin edge's keep-out
  # (flow/macro_place.tcl) and half a site
  variable edge_clearance 2.64
  variable serial 0
}

proc macro_diodes::is_diode { inst } {
  expr {[[$inst getMaster] getName] eq $::macro_diodes::master_name}
}

proc macro_diodes::signal_net { iterm } {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc macro_diodes::center { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pins that need a diode: each memory input, and each gate input on a
# net that a memory output drives. Each entry is {iterm kind}.
proc macro_diodes::targets { block } {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL"} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io in {INPUT INOUT}} {
        lappend targets [list $iterm macro]
      }
      if {$io in {OUTPUT INOUT}} {
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {[[$other getMaster] isBlock] || [is_diode $other] || ![$load isInputSignal]} continue
          lappend targets [list $load gate]
        }
      }
    }
  }
  return $targets
}

# Whether the pin's net has a diode within the distance (um) of the pin
proc macro_diodes::served { iterm distance } {
  set block [[$iterm getInst] getBlock]
  set limit [expr {round($distance * [$block getDbUnitsPerMicron])}]
  lassign [center [$iterm getBBox]] px py
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || ![$inst isPlaced]} continue
    lassign [center [$inst getBBox]] dx dy
    if {abs($dx - $px) + abs($dy - $py) <= $limit} {
      return 1
    }
  }
  return 0
}

# Where a new diode goes: outside a memory pin's edge, level with the pin, or
# on a gate's own cell, for the legalizer to move aside
proc macro_diodes::spot { iterm kind master } {
  set inst [$iterm getInst]
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [center [$iterm getBBox]] px py
  if {$kind eq "gate"} {
    return [$inst getLocation]
  }
  set box [$inst getBBox]
  set clear [expr {round($::macro_diodes::edge_clearance * $dbu)}]
  set gaps [list \
    west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
    south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
  set side west
  set nearest [dict get $gaps west]
  dict for {name gap} $gaps {
    if {$gap < $nearest} {
      set side $name
      set nearest $gap
    }
  }
  switch $side {
    west  { return [list [expr {[$box xMin] - $clear - $width}] [expr {$py - $height / 2}]] }
    east  { return [list [expr {[$box xMax] + $clear}] [expr {$py - $height / 2}]] }
    south { return [list [expr {$px - $width / 2}] [expr {[$box yMin] - $clear - $height}]] }
    north { return [list [expr {$px - $width / 2}] [expr {[$box yMax] + $clear}]] }
  }
}

# Add the missing diodes and return the new instances
proc macro_diodes::add { block {distance ""} } {
  if {$distance eq ""} {
    set distance $::macro_diodes::reach
  }
  set master [[ord::get_db] findMaster $::macro_diodes::master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "macro diodes: no master $::macro_diodes::master_name"
  }
  set core [$block getCoreArea]
  set added {}
  set counts [dict create macro 0 gate 0 served 0]
  foreach target [targets $block] {
    lassign $target iterm kind
    if {[served $iterm $distance]} {
      dict incr counts served
      continue
    }
    set net [$iterm getNet]
    while {[$block findInst macro_diode_[incr ::macro_diodes::serial]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $master macro_diode_$::macro_diodes::serial]
    lassign [spot $iterm $kind $master] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # A held net takes no new pin: release it for the connection
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    lappend added $inst
    dict incr counts $kind
  }
  puts [format "Macro diodes: %d added at memory inputs, %d at gates that memories drive, %d pins already served" \
    [dict get $counts macro] [dict get $counts gate] [dict get $counts served]]
  return $added
}

# Legalize the new diodes alone: every other placed cell is held where it is
proc macro_diodes::legalize { block added } {
  set new {}
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Report how far legalization took the diodes from their pins
  set near 0
  set far 0
  foreach target [targets $block] {
    if {![served [lindex $target 0] $::macro_diodes::reach]} {
      incr near
    }
    if {![served [lindex $target 0] $::macro_diodes::keep]} {
      incr far
    }
  }
  puts "Macro diodes: $near pins left without a diode within $::macro_diodes::reach um after legalization"
  puts "Macro diodes: $far pins left without a diode within $::macro_diodes::keep um after legalization"
  return $far
}

# Split the nets that the diodes take over the fanout limit
#
# A diode is a load, so a net into eight memory pins has sixteen loads with
# their diodes. A repair of such a net by repair_design groups its loads by
# place and can put a pin and its diode on different nets, after which the
# pin needs a diode again. Here each pin and the nearest diode on its net
# within macro_diodes::keep form one unit, the units are taken in order of
# place (x, then y; lsort is stable), and each run of units with at most `limit` loads moves
# behind a buffer of its own at its centre. Clock nets are left alone and
# counted. Returns the new buffers.
proc macro_diodes::split_fanout { block limit } {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu [$block getDbUnitsPerMicron]
  set keep [expr {round($::macro_diodes::keep * $dbu)}]
  set nets [dict create]
  foreach target [targets $block] {
    set net [[lindex $target 0] getNet]
    dict set nets [$net getName] $net
  }
  set buffers {}
  set clock_nets {}
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} continue
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $name
      continue
    }
    # Pair each load that is not a diode with the nearest free diode
    set free {}
    foreach iterm $loads {
      if {[is_diode [$iterm getInst]]} {
        lappend free $iterm
      }
    }
    set units {}
    foreach iterm $loads {
      if {[is_diode [$iterm getInst]]} continue
      lassign [center [$iterm getBBox]] px py
      set best -1
      set best_distance [expr {$keep + 1}]
      set index 0
      foreach diode $free {
        lassign [center [[$diode getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [list $iterm]
      if {$best >= 0} {
        lappend unit [lindex $free $best]
        set free [lreplace $free $best $best]
      }
      lappend units [list $px $py $unit]
    }
    foreach diode $free {
      lassign [center [[$diode getInst] getBBox]] dx dy
      lappend units [list $dx $dy [list $diode]]
    }
    set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]

    # Runs of units of at most `limit` loads
    set groups {}
    set group {}
    set size 0
    foreach unit $units {
      set members [lindex $unit 2]
      if {$size + [llength $members] > $limit && $size > 0} {
        lappend groups $group
        set group {}
        set size 0
      }
      lappend group {*}$members
      incr size [llength $members]
    }
    if {$group ne {}} {
      lappend groups $group
    }

    # A buffer for each run, at the centre of its loads
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach group $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [center [$iterm getBBox]] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      while {[$block findInst macro_fanout_buffer_[incr ::macro_diodes::serial]] ne "NULL"} {}
      set index $::macro_diodes::serial
      set buffer [odb::dbInst_create $block $buffer_master macro_fanout_buffer_$index]
      set new_net [odb::dbNet_create $block macro_fanout_net_$index]
      $buffer setLocation [expr {$sx / $count - [$buffer_master getWidth] / 2}] \
        [expr {$sy / $count - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      lappend buffers $buffer
    }
    $net setDoNotTouch $held
  }
  puts "Macro diodes: [llength $buffers] buffers split the nets over $limit loads;\
    clock nets over it left alone: [llength $clock_nets] [lsort $clock_nets]"
  return $buffers
}
