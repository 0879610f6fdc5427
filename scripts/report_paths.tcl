# Named paths of the func mode at the slow corner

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

# Read the func constraints, with the tree's arrivals once it exists
set ::clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf*" clkbuf*]] > 0}]
read_sdc constraints/chnl_func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && [string match *6_final* $db_file]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[llength [$block getNets]] > 0 && [string match *5_* $db_file]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {label args} {
  puts $label
  report_checks -path_delay max -group_path_count 1 -format summary {*}$args
}

# Read ports of every macro
puts "SRAM read paths"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set douts [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $name]/*DOUT*"]
  worst "  $name" -from $douts
}

# Ports
puts "Converter inputs"
worst "  s_adc_*" -from [get_ports s_adc_*]
puts "Configuration"
worst "  s_cfg_* in" -from [get_ports {s_cfg_tdata* s_cfg_tvalid s_cfg_tlast}]
worst "  s_cfg_tready" -to [get_ports s_cfg_tready]
puts "Tone outputs"
worst "  m_tone_*" -to [get_ports m_tone_*]
puts "Whole design"
report_worst_slack -max
report_tns
report_worst_slack -min
