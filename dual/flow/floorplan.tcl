set input $::env(BUILD)/1_synth.v
source dual/flow/common.tcl

proc run_python {script args} {
  puts [exec openroad -python -exit -no_init -no_splash $script {*}$args 2>@ stderr]
}

# NETLIST
set block [ord::get_db_block]
write_db $build/2_1_netlist.odb

# CORE
# The die is that of the first synthesis, fixed in the script, which reports the starting
# utilization of this netlist, scan flops included.
run_python dual/flow/floorplan.py core $build/2_1_netlist.odb $build/2_1_core.tcl
source $build/2_1_core.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $kit/tracks.tcl
write_db $build/2_2_core.odb

# MACROS
run_python dual/flow/floorplan.py macros $build/2_2_core.odb $build/2_2_macros.tcl
source $build/2_2_macros.tcl
foreach placement $macro_placement {
  lassign $placement name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Halos are kept in the database for the checks, and the rows under them are cut by tapcell.
lassign $macro_halo halo_x halo_y
set halo_x_dbu [ord::microns_to_dbu $halo_x]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
    $inst setPlacementStatus FIRM
  }
}
write_db $build/2_3_macros.odb

# PINS
run_python dual/flow/pins.py $build/2_3_macros.odb $build/2_3_pins.tcl
source $build/2_3_pins.tcl
foreach pin $pin_placement {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size($layer) -placed_status
}

# TAPS
# The endcaps are tap cells too, so every row keeps a tap within the rule. The short rows
# between the banks are dropped and that channel is left to the routes into bank B.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 4.0

# EAST CORNERS
# East of the last pair of each macro row, beside the banks' column, no macro stands. In the
# first placement these two corners drew most of the update logic of lanes 3 and 4 (2,823 and
# 2,547 cells) out of the channels between their copies, so their rows are dropped with their
# end caps and taps, as the short rows between the banks are. The band between them, with
# the banks, the port buffers and the pins, keeps its rows.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_east [$core xMin]
set north_low [$core yMax]
set south_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set row_east [expr {max($row_east, [$box xMax] + $halo_x_dbu)}]
  if {[$box yMin] > $middle} {
    set north_low [expr {min($north_low, [$box yMin] - $halo_y_dbu)}]
  } else {
    set south_high [expr {max($south_high, [$box yMax] + $halo_y_dbu)}]
  }
}
proc in_corner {box} {
  upvar row_east row_east north_low north_low south_high south_high
  return [expr {[$box xMin] >= $row_east && ([$box yMin] >= $north_low || [$box yMax] <= $south_high)}]
}
set dropped_cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [in_corner [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr dropped_cells
  }
}
set dropped_rows 0
foreach row [$block getRows] {
  if {[in_corner [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr dropped_rows
  }
}
puts [format "east corners: %d rows east of x %.3f um dropped, with %d end caps and taps" $dropped_rows \
  [expr {double($row_east) / [$block getDbUnitsPerMicron]}] $dropped_cells]
if {$dropped_rows == 0} {
  error "floorplan: no corner rows found east of the copy rows"
}

# SCAN FLOPS
run_python flow/scan.py swap $build/2_3_macros.odb $build/2_4_scan_swap.tcl
source $build/2_4_scan_swap.tcl
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach swap $scan_swaps {
  lassign $swap name master
  set old [$block findInst $name]
  set connections {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
}

# The RTL ties scan_out low. The ports are freed here, before any timing graph exists,
# and the tie cells and buffers go once nothing else reads them.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*} [$bterm getName]]} {
    continue
  }
  set tie [$bterm getNet]
  $bterm disconnect
  while {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
    set tie $next
  }
}

# REPORT
report_design_area
write_db $build/2_floorplan.odb
