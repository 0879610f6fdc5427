# Clock trunk routing

# The detailed router has no layer range for one net and puts short Metal2
# and Metal3 jogs into trunk nets. So the trunk's wires go, and the trunk is
# routed alone with the signal layers narrowed to Metal4 and Metal5, on
# guides from an incremental global route that keeps clock nets on those
# layers. Only the vias down to the buffers' pins leave them. Nets that the
# narrowed pass leaves in violation are then routed again on every layer.
# The route stage clears the global route's settings, so the layer settings
# come from the flow's own files.
namespace eval trunk_route {
  variable flow_dir [file dirname [file normalize [info script]]]
  variable trunk_layers {Metal4 Metal5}
  variable passes 3
}
source [file join $trunk_route::flow_dir trunk_wires.tcl]

proc trunk_route::run {drc_report} {
  variable flow_dir
  set block [ord::get_db_block]
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1

  # Route the trunk alone on its layers
  source $flow_dir/global_route.tcl
  set_routing_layers -clock Metal4-Metal5
  global_route -start_incremental
  set trunk {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    lappend trunk [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "Trunk route: [llength $trunk] trunk nets on Metal4 and Metal5"
  set_routing_layers -signal Metal4-Metal5
  detailed_route {*}$route_args -output_drc $drc_report

  # Route a trunk net again alone where the pass left a wire off the trunk
  # layers away from its pins. With all trunk nets routed at once, one net
  # stepped down to Metal3 for 4.8 um beside a Metal5 strap's vias (run r15),
  # and routed alone it stayed on its layers.
  variable trunk_layers
  variable passes
  set tech [ord::get_db_tech]
  set layers [lmap name $trunk_layers {$tech findLayer $name}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set stray {}
    foreach name $trunk {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} continue
      lassign [trunk_wires::sort_wires $net $layers] lengths far
      if {[llength $far]} {
        lappend stray $net
      }
    }
    if {![llength $stray]} break
    puts "Trunk route: pass $pass, routing [llength $stray] nets with wires off [join $trunk_layers /] again:\
      [lmap net $stray {$net getName}]"
    source $flow_dir/global_route.tcl
    set_routing_layers -clock Metal4-Metal5
    global_route -start_incremental
    foreach net $stray {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set_routing_layers -signal Metal4-Metal5
    detailed_route {*}$route_args -output_drc $drc_report
  }
  source $flow_dir/detail_route.tcl

  # Route the nets in violation again on every layer
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $trunk && $name ni $nets} {
      lappend nets $name
    }
  }
  if {![llength $nets]} {
    puts "Trunk route: no violations"
    return
  }
  puts "Trunk route: routing [llength $nets] nets in violation again: $nets"
  source $flow_dir/global_route.tcl
  set_routing_layers -clock Metal4-Metal5
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  source $flow_dir/detail_route.tcl
  detailed_route {*}$route_args -output_drc $drc_report
}
