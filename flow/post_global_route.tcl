# Antenna diodes at the memories' pins, after the global-route repairs
#
# The diodes go in once the repairs of this stage have settled which net
# reaches each memory pin (flow/macro_diodes.tcl). They are legalized with
# every other cell held, and their nets are routed again incrementally, so
# that the guides that detailed routing reads include them.

source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
set block [ord::get_db_block]
global_route -start_incremental
set added [macro_diodes::add $block]
global_connect
macro_diodes::legalize $block $added
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
