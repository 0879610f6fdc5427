# Via stacks over the macros

# A turned macro has a Metal4 supply stripe every 5.15 um along its height,
# and a via stack from TopMetal1 on each one blocks Metal5, the only layer
# that crosses a macro, over more than half of the macro's height. Keep the
# stacks on every third stripe of each net, so that about four fifths of the
# Metal5 tracks over the macros stay free for the buses that cross them.
set keep_every 3

set block [ord::get_db_block]
set removed 0
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]

  foreach net_name {VDD VSS} {
    # Group the net's vias over this macro by row
    set rows [dict create]
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach via [$wire getWires] {
        if {![$via isVia]} continue
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        dict lappend rows $y $via
      }
    }

    # Remove the stacks of the rows in between
    set index 0
    foreach y [lsort -integer [dict keys $rows]] {
      if {$index % $keep_every == 0} {
        incr kept
      } else {
        foreach via [dict get $rows $y] {
          odb::dbSBox_destroy $via
          incr removed
        }
      }
      incr index
    }
  }
}
puts "macro_vias: kept the via stacks of $kept rows, removed $removed vias"
