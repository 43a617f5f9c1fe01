set input $::env(BUILD)/6_1_grt.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to be clean. The library has
# no diode cell, so a violation can only be repaired by jumpers.
set antennas [check_antennas -report_file $build/6_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $build/6_1_antennas.rpt]
}

# DEFAULT VIA ON V9
# The kit keeps V9 and Pad above M7 but no via on V9. Track assignment reads the default
# via of the cut above the top routing layer and crashed without one (SIGSEGV in
# FlexTAWorker::initFixedObjs). A via shaped like the stock VIA78 is therefore added to
# the database. It is never placed, because signals stop at M7.
set tech [[ord::get_db] getTech]
set top_via [odb::dbTechVia_create $tech VIA7Pad]
$top_via setDefault
foreach {layer half_x half_y} {M7 0.016 0.027 V9 0.020 0.020 Pad 0.027 0.020} {
  set dx [ord::microns_to_dbu $half_x]
  set dy [ord::microns_to_dbu $half_y]
  odb::dbBox_create $top_via [$tech findLayer $layer] -$dx -$dy $dx $dy
}

# DETAILED ROUTE
# The router stops after its guided iterations (0 to 7). Its stubborn-tile iteration took
# the third pass from 33.1 to 47.6 GB of the machine's 48.3 GB at 8 threads, while the
# guided ones stay near 33 GB. It runs only while markers remain. Those came from the
# full-width stacks from the M2 rails to the M5 straps, which barred M3 beside every strap,
# and the power grid now builds them two cuts wide.
set detail_start [clock seconds]
detailed_route \
  -output_drc $build/6_route_drc.rpt \
  -droute_end_iter 7 \
  -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
# The routed database is saved before the reports as well, under a name that a failed
# stage does not delete, so that a report error costs no second detailed route. In the
# first clean build the reports stopped on the wire length (dbWire getLength returns a
# pointer in Tcl) and the stage's database was deleted; sign-off reports wire length.
write_db $build/6_route_drt.odb
set antennas [check_antennas -report_file $build/6_route_antennas.rpt]
write_db $build/6_route.odb

# REPORTS
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_route_drc.rpt]]
}
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set report [open $build/6_route.rpt w]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "routed %s" [expr {[design_is_routed] ? "yes" : "no"}]]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_route.rpt]
