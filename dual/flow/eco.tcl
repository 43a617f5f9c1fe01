# hge_dual's last timing ECO, on the database after the marker repair. It is release 2.0's
# round of Vt swaps (flow/eco.tcl) with one change: the constraints are read after the
# extracted parasitics. The port budgets count from the mean clock arrival at the
# registers, which the constraints measure when they are read. flow/eco.tcl reads them
# before the extraction, so the reference comes from wires without their routed delay: on
# release 3.0's repaired database it stood at 283.6 ps at SS where sign-off, which reads
# the parasitics first, put it at 317.8 ps, and the five paths from res_ready into the
# readout registers read +14.6 ps in the flow and -19.6 ps at sign-off. Read in this order,
# the flow's timer gives sign-off's -19.62 ps on that database.
set stage $::env(ECO_STAGE)
set input $::env(BUILD)/${stage}_work.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set round $::env(ECO_ROUND)

# POST-ROUTE TIMING ECO: ONE ROUND OF ANALYSIS
# Setup read 27 ps worse on the routed wires than on the global routes in the first pass.
# Each round extracts the routed database, as sign-off does, and lists LVT cells on the
# failing setup paths for a swap to SLVT. An LVT cell and its SLVT twin share the footprint
# and the pin shapes, so the swap needs no placement and no routing; flow/eco.py applies
# the list outside this session and checks the twins' geometry.
#
# The resizer is not used here. On the routed database its moves stopped with RSZ-0074
# (trees built from incomplete global routes) or crashed in the global router's callback
# (SIGSEGV in addDirtyNet) in every arrangement tried.

# Setup paths under this slack (ps) at the slow corner take part, so that the swaps leave a
# margin. A cell is swapped only if every hold path through it keeps this much slack (ps),
# since a faster cell takes hold slack away from the short paths that share it.
set setup_target 10
set hold_guard 20

proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, which serves both corners. In the first trial
# this extraction read the routed setup slack exactly as sign-off did (-26.0 ps, -1,203.3
# ps in all).
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/${stage}_round$round.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
source constraints/hge_flow.sdc
report_slack "round $round"

# CANDIDATES
# The paths' pins are read out in full before any other query, since a later timing query
# frees the path ends (a crash in Path::minMax in the first trial).
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $setup_target -scenes slow]
set failing 0
set path_pins {}
foreach end $ends {
  if {[$end slack] < 0} {
    incr failing
  }
  set pins {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  lappend path_pins $pins
}
set endpoints [llength $ends]
unset ends
set swaps {}
set held 0
foreach pins $path_pins {
  foreach pin $pins {
    # Ports have no cell.
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $swaps $name] || ![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < $hold_guard} {
      incr held
      continue
    }
    dict set swaps $name [string range $master 0 end-1]SL
  }
}
set list [open $build/${stage}_swaps_$round.txt w]
dict for {name master} $swaps {
  puts $list "$name $master"
}
close $list

set report [open $build/${stage}_round$round.rpt w]
puts $report [format "round %d" $round]
foreach corner $corners {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $report [format "endpoints_under_%d_ps %d" $setup_target $endpoints]
puts $report [format "endpoints_failing %d" $failing]
puts $report [format "swaps_listed %d" [dict size $swaps]]
puts $report [format "cells_held_for_hold %d" $held]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $build/${stage}_setup_round$round.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${stage}_hold_round$round.rpt
puts [exec cat $build/${stage}_round$round.rpt]
