set input $::env(BUILD)/6_2_guides.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# HOLD BEFORE ROUTING
# The patched endpoints are timed on placement parasitics. A miss would be repaired with a
# spare buffer in eco/metal/patch.py, so here it only stops the stage.
set handle [open $build/6_1_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
}
estimate_parasitics -placement
set hold_margin 10
set misses 0
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin -scenes fast]
foreach end $ends {
  set pin [lindex [[$end path] pins] end]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $touched_set [$net getName]]} {
    puts [format "hold %.1f ps at %s/%s" [$end slack] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    incr misses
  }
}
unset ends
if {$misses > 0} {
  error "$misses patched endpoints miss hold by the $hold_margin ps margin on placement parasitics"
}

# NETS TO ROUTE
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "nets without wires: $open"

# DETAILED ROUTE
# A pin that the router finds without access (DRT-1231) has its net's wire cleared from the
# log and the route is run again, at most three times, as in release 2.1.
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
set report [open $build/6_eco.rpt w]
puts $report [format "touched_nets %d" [llength $touched]]
puts $report [format "open_nets_before %d" $open]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "routed %s" [expr {[design_is_routed] ? "yes" : "no"}]]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "detailed_route_restarts %d" $attempts]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_eco.rpt]
