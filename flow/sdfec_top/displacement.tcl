# Legalization reach in the two-row center
# The SRAMs' pins run 33.6 um up their west edges, in gaps between SRAM columns that hold no
# rows. A buffer that repair puts beside a far pin lies further from the nearest row than the
# placer's default reach of 100 rows (27 um): top run 14 stopped so in the clock tree step
# (DPL-0036 on one hold buffer). Every legalization of the session after this file gets the
# reach of TOP_DPL_MAX_DISPLACEMENT unless its call names one.
if {[info procs ::sdfec_detailed_placement] eq ""} {
  rename ::detailed_placement ::sdfec_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement $::env(TOP_DPL_MAX_DISPLACEMENT)
    }
    ::sdfec_detailed_placement {*}$args
  }
}
