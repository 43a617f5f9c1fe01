# EARLY IR DROP LEFT OUT
# CI checks that every supply is connected, which pdn.tcl does before the early drop
# analysis. That analysis took three of CI's minutes, so CI skips it and the flow's own
# power-grid stage keeps it.
rename exec exec_full
proc exec {args} {
  if {"flow/ir_early.tcl" in $args} {
    return "ci: early IR drop analysis left out"
  }
  uplevel 1 [list exec_full {*}$args]
}

# POWER GRID
source flow/pdn.tcl
