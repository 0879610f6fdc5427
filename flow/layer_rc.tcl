# Wire and via parasitics for the flow's estimates
#
# Placement, the clock tree and global route estimate each net's RC from
# these values; sign-off extracts the routed layout with the kit's OpenRCX
# rules (IHP_rcx_patterns.rules), capacitance scaled by 1.12 at the slow
# corner, and the kit's via resistance from its technology LEF. The
# platform's own set (setRC.tcl, a fit to other designs) gives Metal1 12
# times, Metal2 5.8 times and Metal3 3.5 times the rules' resistance, and
# each cut a tenth of the LEF's 20 ohm. So the estimates here take:
#   resistance  the rules' RESOVER value of each layer at its minimum width
#               (Metal1 0.6875, Metal2 to Metal5 0.44, TopMetal1 0.011,
#               TopMetal2 0.0055 ohm/um)
#   cuts        the technology LEF's RESISTANCE of each via layer
#   capacitance per layer, as below, with its source
# Units: kohm/um, pF/um and kohm a cut.

namespace eval layer_rc {
  # ohm/um, from the extraction rules
  variable resistance {
    Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44
    TopMetal1 0.0109756 TopMetal2 0.0055
  }
  # ohm a cut, from the technology LEF
  variable cut {
    Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
  }
  # fF/um at the slow corner
  variable capacitance {
    Metal1 0.0001 Metal2 0.169121 Metal3 0.182832 Metal4 0.166454 Metal5 0.0857431
    TopMetal1 0.0857431 TopMetal2 0.0857431
  }
}

foreach {layer ohms} $layer_rc::resistance {
  set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] \
    -capacitance [expr {[dict get $layer_rc::capacitance $layer] / 1000.0}]
}
foreach {layer ohms} $layer_rc::cut {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Before global route, signal nets are estimated on Metal2 and Metal3 and
# clock nets on the trunk's Metal4 and Metal5
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
