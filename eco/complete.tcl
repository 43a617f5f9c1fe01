set input $::env(BUILD)/6_5_guides.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# OPEN NETS
# Nets that the ECO created or edited without moving a cell of theirs were not rerouted by
# the incremental global route (GRT-0009 counted none), so the first detailed route left
# them without wires. They now carry guides from eco/guides.py.
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "open nets before: $open"

# DETAILED ROUTE
# As in eco/route.tcl, a pin that the router finds without access (DRT-1231) has its net's
# wire cleared from the log and the route is run again, at most three times.
set detail_start [clock seconds]
set attempts 0
while {[catch {detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter 15 -verbose 1} message]} {
  incr attempts
  if {$attempts > 3 || ![string match *DRT-1231* $message]} {
    error "detailed route: $message"
  }
  set cleared 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $::env(ECO_LOG)]] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "rerouting [$net getName] for $pin"
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "detailed route: $message, and no wire left to clear"
  }
}
set detail_seconds [expr {[clock seconds] - $detail_start}]

set left 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "still open: [$net getName]"
    incr left
  }
}
if {$left > 0} {
  write_db $build/6_eco_failed.odb
  error "$left nets without wires after detailed route"
}
set antennas [check_antennas -report_file $build/6_eco_antennas.rpt]
write_db $build/6_eco.odb

# REPORTS
set violations 0
if {[file exists $build/6_eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_eco_drc.rpt]]
}
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set report [open $build/6_eco_complete.rpt w]
puts $report [format "open_nets_before %d" $open]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "routed %s" [expr {[design_is_routed] ? "yes" : "no"}]]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "detailed_route_restarts %d" $attempts]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_eco_complete.rpt]
