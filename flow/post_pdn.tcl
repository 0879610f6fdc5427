# After the power grid

set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/macro_vias.tcl
source $hook_dir/supply_pads.tcl
