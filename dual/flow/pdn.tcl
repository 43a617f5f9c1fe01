set input $::env(BUILD)/2_floorplan.odb
source flow/common.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# No M8 exists, so current enters only at the north and south ends of the M7 straps, and
# the drop peaks in the middle rows beside the banks. M5 carries most of the north-south
# current, so its straps are wider than in hge. M7 takes 29% of its tracks at this width,
# and M6 only ties the two together.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.792 -spacing 1.008 -pitch 3.6 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.16 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.600 -spacing 0.072 -pitch 5.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Stacks from the M2 rails to M5 stay two cuts wide. Full-width stacks draw an M3 bar
# across the signal tracks at every rail under every M5 strap.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put cuts 34 nm apart, against a 45 nm spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# The macros' supply pins are M4 rails, reached by the core's M5 straps above them.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY PINS
# Each M7 strap gets a pin in the die margin at its north and south ends.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
        continue
      }
      foreach {low high} [list [$die yMin] [$core yMin] [$core yMax] [$die yMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 [$box xMin] $low [$box xMax] $high
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# CHECKS
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# MACRO STRAPS
# Every macro needs two M5 straps of each net across its M4 supply rails.
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          lappend straps [$wire xMin]
        }
      }
    }
    set straps [llength [lsort -unique $straps]]
    if {$straps < 2} {
      error "[$inst getName] has $straps M5 straps of $net_name"
    }
  }
}

# STRAP OCCUPANCY
# A track counts as taken when a minimum-width wire on it would come within the
# spacing that the strap's width calls for.
set report [open $build/3_pdn_occupancy.rpt w]
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set reach [expr {[$layer getSpacing $width] + [$layer getWidth] / 2}]
        if {$vertical && [$box getDY] > [$box getDX]} {
          lappend spans [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]
        } elseif {!$vertical && [$box getDX] > [$box getDY]} {
          lappend spans [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]
        }
      }
    }
  }
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach {from to} $spans {
      if {$track > $from && $track < $to} {
        incr taken
        break
      }
    }
  }
  puts $report [format "%s %d of %d tracks %.1f%%" $layer_name $taken $total [expr {100.0 * $taken / $total}]]
}
close $report
puts [exec cat $build/3_pdn_occupancy.rpt]

write_db $build/3_pdn.odb

# EARLY IR DROP
# It runs in a session of its own, since it needs TT views and this one holds SS.
puts [exec openroad -no_init -no_splash -exit -threads [ord::thread_count] dual/flow/ir_early.tcl 2>@ stderr]
