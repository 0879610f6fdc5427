# Setup slack by endpoint at the slow corner in functional mode, on one
# database with one kind of parasitics:
#   CORR_SPEF empty: the global-route estimate (the flow's layer RC on the
#                    routing guides stored in the database)
#   CORR_SPEF set:   that extracted SPEF (sign-off's own)
# CORR_ENDPOINTS empty: write the CORR_COUNT worst endpoints; else write the
# slack of each endpoint listed in that file (one name a line, first column).
# Output: CORR_OUT, tab-separated endpoint and slack in ns, then a line
# "worst <slack>". Any endpoint that cannot be timed fails the script.

proc fail {message} {
  puts stderr "setup_correlation: $message"
  exit 1
}

cd $::env(CORR_ROOT)
set spef [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : ""}]
set listed [expr {[info exists ::env(CORR_ENDPOINTS)] ? $::env(CORR_ENDPOINTS) : ""}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CORR_DB)
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF [file tail $spef]"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
  set source "global-route estimate"
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
puts "Setup correlation: [file tail $::env(CORR_DB)], $source"

set out [open $::env(CORR_OUT) w]
if {$listed eq ""} {
  set count $::env(CORR_COUNT)
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < $count} {
    fail "only [llength $paths] setup endpoints found, $count asked"
  }
  # The paths come a group at a time (clk, tck and so on): keep the worst
  # count of them all
  set rows {}
  foreach path $paths {
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
    puts $out "[lindex $row 0]\t[format %.4f [lindex $row 1]]"
  }
} else {
  set file [open $listed]
  foreach line [split [read $file] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {$name eq "" || $name eq "worst"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "endpoint $name not found"
    }
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      fail "endpoint $name has no setup path"
    }
    puts $out "$name\t[format %.4f [get_property [lindex $paths 0] slack]]"
  }
  close $file
}
puts $out "worst\t[format %.4f [sta::worst_slack -max]]"
close $out
puts "Setup correlation: wrote $::env(CORR_OUT)"
