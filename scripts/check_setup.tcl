# Constraint, legality and supply checks on the placed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} else {
  set db_file $::env(RESULTS_DIR)/3_place.odb
}
puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the flow's constraints afresh and catch names that match nothing
puts "Reading $::env(CHNL_FLOW_SDC)"
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CHNL_FLOW_SDC)} message]
set sdc_log [sta::redirect_string_end]
if {$sdc_error} {
  fail "constraints stop with: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no (ports|pins|cells|nets|clocks) matched} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Every register clocked, no loops
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  fail "check_setup reports problems"
} else {
  puts "check_setup: clocks and loops clean"
}

# Every endpoint timed. Scan inputs that the chains have not reached yet
# float and are counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set untimed 0
set floating 0
foreach line [split $endpoint_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr floating
    continue
  }
  if {$untimed < 20} {
    puts "  unconstrained: $name"
  }
  incr untimed
}
if {$untimed} {
  fail "$untimed unconstrained endpoints"
} else {
  puts "check_setup: no unconstrained endpoint ($floating floating scan inputs left out)"
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "check_placement: clean"
}

# Supply pins of every instance on the right rail, as the flow's final
# global_connect will leave them
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$loose < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not on their rail"
} else {
  puts "supply pins: all on their rails"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "check_power_grid $net: connected"
  }
}

# Placed timing over both corners
puts [format "Placed timing: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

if {$failures} {
  puts "check_setup.tcl: $failures checks failed"
  exit 1
}
puts "check_setup.tcl: all checks passed"
