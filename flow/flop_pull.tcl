# Flops back to their logic

# Global placement can leave a flop hundreds of microns outside the box of
# every pin that its data input and output reach. In one trial it put two
# filter bank product flops and about a hundred FFT delay-line flops 100 to
# 670 um north of their drivers and loads, and the scan chains, stitched by
# location, then tied them to their new neighbours. Move each such flop to
# the middle of that box before the chains are stitched, and let detailed
# placement legalize it. Scan pins do not count, since the chains are not
# built yet and their order follows placement.
set pull_limit 100.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pulled 0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue

  # Box of the data pins that the flop reaches
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {D Q}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SCD SCE}} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]

  # Distance outside the box
  lassign [$inst getLocation] x y
  set dx [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
  set dy [expr {$y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0)}]
  set distance [expr {double($dx + $dy) / $dbu}]
  if {$distance <= $pull_limit} continue

  # Move it to the middle of the box
  $inst setLocation [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
  incr pulled
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Flop pull: %d flops more than %.0f um outside their data pins' box moved into it, the farthest %.0f um" \
  $pulled $pull_limit $farthest]
