# Wire and via parasitics for the flow's estimates
#
# Placement, the clock tree and global route estimate each net's RC from
# these values; sign-off extracts the routed layout with the kit's OpenRCX
# rules (IHP_rcx_patterns.rules), scales their capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, and takes each cut's resistance from the
# kit's technology LEF. The platform's own set (setRC.tcl, a fit to other
# designs) gives Metal1 12 times, Metal2 5.8 times, Metal3 3.5 times and
# Metal4 and Metal5 1.4 to 1.6 times the rules' resistance, each cut a tenth
# of the LEF's, and Metal5 half the capacitance of the fit below. With it,
# the flow's repair at global route of run r17 stopped at -0.117 ns on a path
# that sign-off read at more than +0.45 ns.
#
#   resistance   the rules' RESOVER value of each layer at its minimum width
#   cuts         the technology LEF's RESISTANCE of each via layer
#   capacitance  Metal2 to Metal5: a least-squares fit of each signal net's
#                extracted capacitance (coupling included, times 1.12) to its
#                routed length on each layer, over the 23,153 signal nets of
#                20 um or more on the default rule of run r18's routed layout
#                before repair (scripts/layer_cap_fit.py --no-vias, median
#                error of a net 12%). The estimate has no via capacitance, so
#                the layers carry the vias' share. Metal1 carries no routing
#                to fit and takes Metal2's value; TopMetal1 and TopMetal2
#                carry no signals and keep the platform's.
#
# The slow corner takes the fitted capacitance, the fast corner 0.88 / 1.12
# of it; resistance is the same at both, as in sign-off's extraction.
# Units: kohm/um, pF/um and kohm a cut.

namespace eval layer_rc {
  # ohm/um
  variable resistance {
    Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44
    TopMetal1 0.0109756 TopMetal2 0.0055
  }
  # fF/um at the slow corner
  variable capacitance {
    Metal1 0.1719 Metal2 0.1719 Metal3 0.1877 Metal4 0.1702 Metal5 0.1677
    TopMetal1 0.0857 TopMetal2 0.0857
  }
  # ohm a cut
  variable cut {
    Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
  }
}

foreach scene [sta::scenes] {
  set scale [expr {[string match -nocase *fast* $scene] ? 0.88 / 1.12 : 1.0}]
  foreach {layer ohms} $layer_rc::resistance {
    set_layer_rc -corner $scene -layer $layer -resistance [expr {$ohms / 1000.0}] \
      -capacitance [expr {$scale * [dict get $layer_rc::capacitance $layer] / 1000.0}]
  }
  foreach {layer ohms} $layer_rc::cut {
    set_layer_rc -corner $scene -via $layer -resistance [expr {$ohms / 1000.0}]
  }

  # Before global route, signal nets are estimated on Metal2 and Metal3 and
  # clock nets on the trunk's Metal4 and Metal5
  set_wire_rc -corner $scene -signal -layers {Metal2 Metal3}
  set_wire_rc -corner $scene -clock -layers {Metal4 Metal5}
}
