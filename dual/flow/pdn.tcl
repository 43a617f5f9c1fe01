# EARLY IR DROP
# The grid is release 2.0's script. Its early drop analysis takes the macro power of hge,
# so the derivative's own analysis is run in its place.
rename exec exec_full
proc exec {args} {
  set index [lsearch -exact $args flow/ir_early.tcl]
  if {$index >= 0} {
    set args [lreplace $args $index $index dual/flow/ir_early.tcl]
  }
  uplevel 1 [list exec_full {*}$args]
}

# POWER GRID
source flow/pdn.tcl
