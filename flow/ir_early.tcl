if {[[ord::get_db] getChip] eq "NULL"} {
  set input $::env(BUILD)/3_pdn.odb
  source flow/common.tcl
}
set block [ord::get_db_block]
set supply 0.63
set limit [expr {0.03 * $supply}]

# CELL POWER
# The cells are not placed yet, so their estimate is spread evenly over the tap cells,
# which sit in every row at a fixed pitch.
read_sdc constraints/hge_func.sdc
report_power > $build/3_pdn_power.rpt
set cell_power 0
foreach line [split [exec cat $build/3_pdn_power.rpt] "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
    set cell_power $total
  }
}
set taps {}
set copies {}
set banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    TAPCELL* {lappend taps [$inst getName]}
    fakeregfile_128x64 {lappend copies [$inst getName]}
    fakeram7_256x32 {lappend banks [$inst getName]}
  }
}
set tap_power [expr {$cell_power / [llength $taps]}]
foreach name $taps {
  set_pdnsim_inst_power -inst $name -power $tap_power
}

# MACRO POWER
foreach name $copies {
  set_pdnsim_inst_power -inst $name -power 0.003
}
foreach name $banks {
  set_pdnsim_inst_power -inst $name -power 0.002
}

# SOURCES
# Current enters only at the M7 pins on the strap ends, as at the top level.
set report [open $build/3_pdn_ir.rpt w]
puts $report [format "cells %.2f mW over %d taps, copies %d x 3 mW, banks %d x 2 mW" \
  [expr {1000 * $cell_power}] [llength $taps] [llength $copies] [llength $banks]]
foreach {net_name voltage} [list VDD $supply VSS 0] {
  set sources [open $build/3_pdn_$net_name.vsrc w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [ord::dbu_to_microns [$box getDX]]
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
    }
  }
  close $sources

  # DROP
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $build/3_pdn_$net_name.vsrc \
    -voltage_file $build/3_pdn_$net_name.voltage.csv -error_file $build/3_pdn_$net_name.ir_errors.rpt
  set worst 0
  foreach line [lrange [split [exec cat $build/3_pdn_$net_name.voltage.csv] "\n"] 1 end] {
    set fields [split $line ","]
    if {[llength $fields] < 4} {
      continue
    }
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  puts $report [format "%s worst drop %.2f mV (%.2f%%), limit %.1f mV %s" \
    $net_name [expr {1000 * $worst}] [expr {100 * $worst / $supply}] [expr {1000 * $limit}] $verdict]
}
close $report
puts [exec cat $build/3_pdn_ir.rpt]
