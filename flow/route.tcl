set input $::env(BUILD)/5_cts.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_func.sdc
source $kit/routing.tcl
set start [clock seconds]

# GLOBAL ROUTE
# Detailed routing never starts on an overflowed global route. The failed database and
# the congestion map are kept for the diagnosis.
set congestion $build/6_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  write_db $build/6_1_grt_failed.odb
  error "global route overflowed, see $congestion: $message"
}

# REPAIR ON GLOBAL ROUTES
# Most signal wire lies on M2 and M3, whose resistance is well above the placement
# estimate, so setup is repaired again on the global routes.
proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
estimate_parasitics -global_routing
report_slack "global route"
repair_timing -setup -repair_tns 20 -max_passes 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  write_db $build/6_1_grt_failed.odb
  error "incremental global route overflowed, see $congestion: $message"
}
estimate_parasitics -global_routing
report_slack "after repair"
set global_seconds [expr {[clock seconds] - $start}]
write_guides $build/6_1_route.guide
write_db $build/6_1_grt.odb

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
set detail_start [clock seconds]
detailed_route \
  -output_drc $build/6_route_drc.rpt \
  -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
set antennas [check_antennas -report_file $build/6_route_antennas.rpt]
write_db $build/6_route.odb

# REPORTS
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_route_drc.rpt]]
}
set length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set length [expr {$length + [[$net getWire] getLength]}]
}
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set report [open $build/6_route.rpt w]
puts $report [format "drc_violations %d" $violations]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "wire_length_um %.0f" [ord::dbu_to_microns $length]]
puts $report [format "routed %s" [expr {[design_is_routed] ? "yes" : "no"}]]
puts $report [format "global_route_seconds %d" $global_seconds]
puts $report [format "detailed_route_seconds %d" $detail_seconds]
puts $report [format "peak_memory_mb %d" [expr {$peak_kb / 1024}]]
close $report
puts [exec cat $build/6_route.rpt]
