set input $::env(BUILD)/6_eco.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# ROUTER MARKERS
# The detailed route ends after its guided iterations and can leave a few markers, such as
# corner spacing between abutted pins. The Vt swaps of the ECO keep every pin shape, so the
# markers stand as the route left them. For each marker the net with
# fewer pins loses its wires and is routed again inside its global-route guides, which the
# database keeps; every other wire stays.
set markers [open $build/6_route_drc.rpt]
set marker_list {}
foreach line [split [read $markers] "\n"] {
  if {[regexp {^\s*srcs:\s+(.*)$} $line -> sources]} {
    # Names keep the report's escapes, as the database holds them.
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend marker_list [list $nets [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] $layer]
  }
}
close $markers

set cleared {}
foreach marker $marker_list {
  set nets {}
  foreach name [lindex $marker 0] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets [list [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $name]
    }
  }
  # A marker within a clock net alone clears that net, which keeps its routing rule.
  if {$nets eq ""} {
    foreach name [lindex $marker 0] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets [list [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $name]
      }
    }
  }
  if {$nets eq ""} {
    error "marker with no signal or clock net to clear: $marker"
  }
  set name [lindex [lsort -integer -index 0 $nets] 0 1]
  if {$name ni $cleared} {
    lappend cleared $name
  }
}

# ABUTTED PINS
# In the first pass both M1 markers came back after the nets were routed again. Each lay
# between the output pins of a MAJIxp5 and a NAND5xp2 that abut in one row, both flipped
# (MX), so the pin shapes themselves break the corner spacing. Where a marker sits on the
# common edge of two abutted cells of its nets, the two are parted by one site: the east cell
# and the cells east of it up to the next gap move a site east, or the west cell and those
# west of it a site west, whichever moves fewer, and every net of a moved cell is routed
# again.
proc cells_at {block nets box} {
  lassign $box x0 y0 x1 y1
  set reach [ord::microns_to_dbu 0.05]
  set cells {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getBBox]
      if {[$cell xMin] <= $x1 + $reach && [$cell xMax] >= $x0 - $reach &&
          [$cell yMin] <= $y1 + $reach && [$cell yMax] >= $y0 - $reach && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc row_of {block inst} {
  set cell [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$cell yMin] && [$box xMin] <= [$cell xMin] && [$box xMax] >= [$cell xMax]} {
      return $row
    }
  }
  return NULL
}

# The cells of a row from one cell on, in one direction, up to the first gap of a site: they
# are the cells that make room when each moves a site that way. A fixed cell (a tap) ends the
# search, and so does a run of more than 20 cells.
proc chain {block inst step} {
  set cell [$inst getBBox]
  set neighbours {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box yMin] == [$cell yMin] && [$box yMax] == [$cell yMax] &&
        ($step > 0 ? [$box xMin] >= [$cell xMin] : [$box xMax] <= [$cell xMax])} {
      lappend neighbours [list [expr {$step > 0 ? [$box xMin] : -[$box xMax]}] $other]
    }
  }
  set neighbours [lmap entry [lsort -integer -index 0 $neighbours] {lindex $entry 1}]
  set row [row_of $block $inst]
  set edge [expr {$step > 0 ? [[$row getBBox] xMax] : [[$row getBBox] xMin]}]
  set run {}
  foreach current $neighbours next [concat [lrange $neighbours 1 end] [list ""]] {
    if {[$current getPlacementStatus] eq "FIXED" || [llength $run] >= 20} {
      return {}
    }
    lappend run $current
    set box [$current getBBox]
    if {$next eq ""} {
      set room [expr {$step > 0 ? $edge - [$box xMax] : [$box xMin] - $edge}]
    } else {
      set room [expr {$step > 0 ? [[$next getBBox] xMin] - [$box xMax] : [$box xMin] - [[$next getBBox] xMax]}]
    }
    if {$room >= abs($step)} {
      return $run
    }
  }
  return {}
}

set moved {}
foreach marker $marker_list {
  set cells [cells_at $block [lindex $marker 0] [lindex $marker 1]]
  set pair {}
  foreach west $cells {
    foreach east $cells {
      if {[[$west getBBox] xMax] == [[$east getBBox] xMin] && [[$west getBBox] yMin] == [[$east getBBox] yMin]} {
        set pair [list $west $east]
      }
    }
  }
  if {$pair eq ""} {
    continue
  }
  lassign $pair west east
  set site [[[row_of $block $east] getSite] getWidth]
  set east_run [chain $block $east $site]
  set west_run [chain $block $west -$site]
  if {$east_run eq "" && $west_run eq ""} {
    puts "no room beside [$west getName] and [$east getName]"
    continue
  }
  if {$west_run eq "" || ($east_run ne "" && [llength $east_run] <= [llength $west_run])} {
    set run $east_run
    set step $site
  } else {
    set run $west_run
    set step -$site
  }
  foreach inst $run {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $cleared} {
        lappend cleared [$net getName]
      }
    }
  }
  puts [format "%d cells moved a site %s, from %s, to part %s and %s" [llength $run] \
    [expr {$step > 0 ? "east" : "west"}] [[lindex $run 0] getName] [$west getName] [$east getName]]
}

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
# An incremental route of this database stopped with DRT-1231 on a scan pin (scan enable,
# scan input) of a flop that the stage does not touch, as release 2.1's ECO route did. Whenever the stage
# routes, the nets of the pins in dual/flow/reroute.txt lose their wires as well and are
# routed again from their guides. A pin that a later route names with DRT-1231 goes into
# the list, and the stage is run again from the ECO database. With no marker to repair,
# the stage does not route at all.
if {[llength $cleared] > 0} {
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
}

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
puts $report [format "cells_moved %d %s" [llength $moved] $moved]
puts $report [format "nets_rerouted %d %s" [llength $cleared] $cleared]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_repair.rpt]
