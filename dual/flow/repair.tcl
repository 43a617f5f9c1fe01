set input $::env(BUILD)/6_eco.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# ROUTER MARKERS
# The detailed route ends after its guided iterations, and on hge_dual it left three corner
# spacing markers between signal wires on M1 and M2 (iteration 7). The Vt swaps of the ECO
# keep every pin shape, so the markers stand as the route left them. For each marker the
# net with fewer pins loses its wires and is routed again inside its global-route guides,
# which the database keeps; every other wire stays.
set markers [open $build/6_route_drc.rpt]
set cleared {}
foreach line [split [read $markers] "\n"] {
  if {![regexp {^\s*srcs:\s+(.*)$} $line -> sources]} {
    continue
  }
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(\S+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets [list [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $name]
      }
    }
  }
  if {$nets eq ""} {
    error "marker with no signal net to clear: $line"
  }
  set name [lindex [lsort -integer -index 0 $nets] 0 1]
  if {$name ni $cleared} {
    lappend cleared $name
  }
}
close $markers
foreach name $cleared {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "net $name has no route guides"
  }
  puts "rerouting $name"
}

# PINS WITHOUT ACCESS
# In the first trial the router stopped with DRT-1231 on the scan-enable pin of a flop that
# the stage does not touch, as release 2.1's ECO route did. The nets of the pins in
# dual/flow/reroute.txt lose their wires as well and are routed again from their guides.
# A failed route leaves the database without its wires, so a new pin must be added to the
# list and the stage run again.
set handle [open dual/flow/reroute.txt]
foreach pin [split [string trim [read $handle]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "dual/flow/reroute.txt: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend cleared [$net getName]
  puts "rerouting [$net getName] for $pin"
}
close $handle

# DETAILED ROUTE
# As in release 2.1's ECO route, the router keeps every wire that it reads and routes the
# nets that have none, with up to 15 iterations on the markers. The default via on V9 is
# added again if missing, as in the route stage, because track assignment reads it.
set tech [[ord::get_db] getTech]
if {[$tech findVia VIA7Pad] eq "NULL"} {
  set top_via [odb::dbTechVia_create $tech VIA7Pad]
  $top_via setDefault
  foreach {layer half_x half_y} {M7 0.016 0.027 V9 0.020 0.020 Pad 0.027 0.020} {
    set dx [ord::microns_to_dbu $half_x]
    set dy [ord::microns_to_dbu $half_y]
    odb::dbBox_create $top_via [$tech findLayer $layer] -$dx -$dy $dx $dy
  }
}

set detail_start [clock seconds]
if {[llength $cleared] > 0} {
  if {[catch {detailed_route -output_drc $build/6_repair_drc.rpt -droute_end_iter 15 -verbose 1} message]} {
    error "detailed route: $message (a pin named with DRT-1231 in $build/6_repair.log goes into dual/flow/reroute.txt)"
  }
} else {
  file copy -force $build/6_route_drc.rpt $build/6_repair_drc.rpt
}
set detail_seconds [expr {[clock seconds] - $detail_start}]

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "still open: [$net getName]"
    incr open
  }
}
if {$open > 0} {
  write_db $build/6_repair_failed.odb
  error "$open nets without wires after detailed route"
}
set antennas [check_antennas -report_file $build/6_repair_antennas.rpt]
write_db $build/6_repair.odb

# REPORTS
set violations 0
if {[file exists $build/6_repair_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_repair_drc.rpt]]
}
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set report [open $build/6_repair.rpt w]
puts $report [format "nets_rerouted %d %s" [llength $cleared] $cleared]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_repair.rpt]
