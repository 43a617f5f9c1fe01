set input $::env(BUILD)/6_2_spares.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# RELEASE 2.0 PLACEMENT
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_places {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start_db

# LEGALIZATION
# Every cell of release 2.0 is locked, so that only the added cells move. The incremental
# global route is opened first, so that it follows the moves.
global_route -start_incremental
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
# Two free sites are kept on either side of an added cell. Where a spare abutted a flop in
# the first trial, the flop's scan-enable pin lost its last access point (DRT-1231).
foreach inst $added {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of release 2.0 moved in legalization"
}

# SUPPLIES
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $supplies $pin] && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $supplies $pin]
    }
  }
}

# HOLD ON THE CHANGED NETS
# Only endpoints on nets that the ECO touched are repaired, each by a delay buffer in front of
# the flop pin, so that no net of release 2.0 outside the change is edited. The margin is
# release 2.0's at global route, 25 ps at FF.
set handle [open $build/6_3_nets.txt]
set touched_names [split [string trim [read $handle]] "\n"]
close $handle
set touched_set [dict create]
foreach name $touched_names {
  dict set touched_set $name 1
}
estimate_parasitics -placement
set hold_margin 25
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin -scenes fast]
set hold_pins {}
foreach end $ends {
  set pin [lindex [[$end path] pins] end]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $touched_set [$net getName]]} {
    puts [format "hold %.1f ps at %s/%s" [$end slack] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    lappend hold_pins $pin
  }
}
unset ends
set hold_buffers 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  dpl::set_padding_inst [$block findInst eco_hold_$hold_buffers] 2 2
  lappend touched_names eco_hold_net_$hold_buffers
  incr hold_buffers
}
if {$hold_buffers > 0} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -placement
}
puts "hold buffers: $hold_buffers"
foreach corner $corners {
  puts [format "placed %s: setup wns %.1f, hold wns %.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# TOUCHED NETS
# A net whose pins changed loses its old wire and is routed again. A pin is taken off and put
# back, so that the incremental global route sees the net even where no cell of it moved.
set touched 0
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # The scan-enable tree's nets are dont_touch, which refuses a connection.
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  $net setDoNotTouch $keep
  incr touched
}
puts "touched nets: $touched, added cells: [llength $added]"

# PINS WITHOUT ACCESS
# The router stopped with DRT-1231 on these pins of cells that the ECO does not touch, in
# both routing trials on release 2.0's database. Their nets lose their wires and are routed
# again from their guides.
set handle [open eco/reroute.txt]
foreach pin [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco/reroute.txt: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rerouting [$net getName] for $pin"
}
close $handle

# GLOBAL AND DETAILED ROUTE
set congestion $build/6_eco_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  write_db $build/6_eco_failed.odb
  error "incremental global route overflowed, see $congestion: $message"
}
# A pin that lost its access point stops the router (DRT-1231), also on a net that the ECO
# did not touch. The nets of such pins, read from the log, lose their wires and the route
# is run again, at most three times.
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
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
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
write_db $build/6_eco_drt.odb
set antennas [check_antennas -report_file $build/6_eco_antennas.rpt]

# SPARES
# Spare gates and their ties are kept from the resizer and later ECOs' sweeps. Spare flops
# stay free.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
write_db $build/6_eco.odb

# REPORTS
set violations 0
if {[file exists $build/6_eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_eco_drc.rpt]]
}
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set report [open $build/6_eco.rpt w]
puts $report [format "added_cells %d" [llength $added]]
puts $report [format "touched_nets %d" $touched]
puts $report [format "hold_buffers %d" $hold_buffers]
puts $report [format "dont_touch_spares %d" $spares]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "routed %s" [expr {[design_is_routed] ? "yes" : "no"}]]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "detailed_route_restarts %d" $attempts]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_eco.rpt]
