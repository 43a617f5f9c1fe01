set build $::env(BUILD)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/4_place.odb
set block [ord::get_db_block]

# TT VIEWS
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_256x32.lib
read_sdc constraints/hge_func.sdc
source $kit/rc.tcl
estimate_parasitics -placement
set supply 0.70

# MACRO POWER
# Cells take the timer's default activity, since no workload has run on the placed netlist.
set macro_mw {}
set section ""
foreach line [split [exec cat signoff/hge.limits.toml] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set macro_mw $master $mw
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    error "ir_centre: no power for $master under \[power.macro_mw\] in signoff/hge.limits.toml"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
}
report_power

# DROP
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
foreach {net_name voltage} [list VDD $supply VSS 0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set file $build/4_place_ir_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $file
  set worst 0
  set nearest ""
  set centre_drop ""
  foreach line [lrange [split [string trim [exec cat $file]] "\n"] 1 end] {
    lassign [split $line ","] name terminal layer x y node_voltage
    if {![string is double -strict $node_voltage] || ![string is double -strict $x]} {
      error "ir_centre: unparsed line in $file: $line"
    }
    set drop [expr {abs($node_voltage - $voltage)}]
    set worst [expr {max($worst, $drop)}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set centre_drop $drop
    }
  }
  if {$centre_drop eq ""} {
    error "ir_centre: no instances in $file"
  }
  puts [format "%s worst %.2f mV (%.2f%%), at the centre (%.1f, %.1f um) %.2f mV" $net_name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $centre_x $centre_y [expr {1000 * $centre_drop}]]
}
