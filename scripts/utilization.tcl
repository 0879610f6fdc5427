# Core size from the synthesized netlist

set target_utilization 0.52
set aspect 1.6
set margin_y 11.34
set margin_x 18.24
set site_width 0.48
set row_height 3.78

if {[info exists ::env(UTILIZATION_DB)]} {
  set db_file $::env(UTILIZATION_DB)
} else {
  set db_file $::env(RESULTS_DIR)/1_synth.odb
}
puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set db [ord::get_db]

proc area_um2 {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count each flop at the size of its scan twin
proc scan_twin {db master} {
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} {
    return $master
  }
  set twin [$db findMaster sg13g2_s$base]
  if {$twin eq "NULL"} {
    return $master
  }
  return $twin
}

set remove_buffers [expr {[info exists ::env(REMOVE_ABC_BUFFERS)] && $::env(REMOVE_ABC_BUFFERS)}]
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cells 0
set cell_area 0.0
set flops 0
set buffers 0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + [area_um2 $master]}]
    if {$remove_buffers} continue
  }
  # The floorplan gives every load of a tie its own tie cell
  if {[$master getName] in $ties} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set copies [expr {max($loads, 1)}]
    incr cells $copies
    set cell_area [expr {$cell_area + $copies * [area_um2 $master]}]
    continue
  }
  set twin [scan_twin $db $master]
  if {$twin ne $master} {
    incr flops
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $twin]}]
}

set total [expr {$cell_area + $macro_area}]
set core_needed [expr {$total / $target_utilization}]
set height [expr {sqrt($core_needed / $aspect)}]

# Round the core to whole rows and sites
set rows [expr {round($height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($aspect * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {$total / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Cells %d (%d flops at scan size), %.0f um2" $cells $flops $cell_area]
puts [format "Buffers %d, %.0f um2, %s" $buffers $buffer_area [expr {$remove_buffers ? "left out" : "counted"}]]
puts [format "Macros %.0f um2" $macro_area]
puts [format "Core %.2f x %.2f um (%d rows, %d sites), utilization %.2f%%" \
  $core_width $core_height $rows $sites [expr {100 * $utilization}]]
puts [format "Die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
