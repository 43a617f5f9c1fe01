set build $::env(BUILD)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/3_pdn.odb
set block [ord::get_db_block]

# VIEWS
# Sign-off takes power and drop at TT unless told otherwise, so this session loads TT
# alone and does not share the flow's SS timing views. EARLY_CORNER=slow repeats the
# analysis at SS.
set corner [expr {[info exists ::env(EARLY_CORNER)] ? $::env(EARLY_CORNER) : "typical"}]
set tags {typical {TT 0.70} slow {SS 0.63}}
if {![dict exists $tags $corner]} {
  error "ir_early: no corner $corner"
}
lassign [dict get $tags $corner] tag supply
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_256x32.lib
read_sdc constraints/hge_func.sdc
set limit [expr {0.03 * $supply}]
set prefix $build/3_pdn[expr {$corner eq "typical" ? "" : "_$corner"}]

# RESISTANCES
# PSM reads the database's layer resistances, which the tech LEF leaves at zero. The
# platform's RC table sets them, the same values that sign-off uses for its drop.
source $kit/rc.tcl
set ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[regexp {^(M[1-7]|V[1-6])$} [$layer getName]]} {
    if {[$layer getResistance] <= 0} {
      error "ir_early: [$layer getName] has no resistance"
    }
    lappend ohms [format "%s %.3f" [$layer getName] [$layer getResistance]]
  }
}

# CELL POWER
# The cells are not placed yet, so their power is spread evenly over the tap cells, which
# sit in every row at a fixed pitch. Activity is the timer's default, since no workload
# has run on this netlist.
report_power > ${prefix}_power.rpt
set cell_power ""
foreach line [split [exec cat ${prefix}_power.rpt] "\n"] {
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> cell_power
}
if {![string is double -strict $cell_power]} {
  error "ir_early: no total in ${prefix}_power.rpt"
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
set tap_power [expr {$cell_power / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}

# MACRO POWER
# Taken from the limits file, where sign-off reads it too.
set macro_mw {}
set section ""
foreach line [split [exec cat signoff/hge_dual.limits.toml] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set macro_mw $master $mw
  }
}
set macro_power 0
set macro_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    error "ir_early: no power for $master under \[power.macro_mw\] in signoff/hge_dual.limits.toml"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
  set macro_power [expr {$macro_power + 1e-3 * [dict get $macro_mw $master]}]
  dict incr macro_count $master
}

set report [open ${prefix}_ir.rpt w]
puts $report [format "%s %.2f V, cells %.2f mW over %d taps, macros %.2f mW (%s), total %.2f mW" \
  $tag $supply [expr {1000 * $cell_power}] [llength $taps] [expr {1000 * $macro_power}] \
  [join [lmap {master count} $macro_count {format "%d %s" $count $master}] ", "] \
  [expr {1000 * ($cell_power + $macro_power)}]]
puts $report "ohms per square or cut: [join $ohms {, }]"

# DROP
# No source file is given, so each net is fed over its own M7 pins at the strap ends,
# exactly the points that sign-off feeds.
foreach {net_name voltage} [list VDD $supply VSS 0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -voltage_file ${prefix}_$net_name.voltage.csv \
    -error_file ${prefix}_$net_name.ir_errors.rpt
  set worst ""
  set instances 0
  foreach line [lrange [split [string trim [exec cat ${prefix}_$net_name.voltage.csv]] "\n"] 1 end] {
    set node_voltage [lindex [split $line ","] end]
    if {![string is double -strict $node_voltage]} {
      error "ir_early: unparsed line in ${prefix}_$net_name.voltage.csv: $line"
    }
    set drop [expr {abs($node_voltage - $voltage)}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    incr instances
  }
  if {$instances == 0} {
    error "ir_early: no instances in ${prefix}_$net_name.voltage.csv"
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  puts $report [format "%s worst drop %.2f mV (%.2f%%) over %d instances, limit %.1f mV %s" \
    $net_name [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $instances [expr {1000 * $limit}] $verdict]
}
close $report
puts [exec cat ${prefix}_ir.rpt]
