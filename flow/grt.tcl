set input $::env(BUILD)/5_cts.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/hge_flow.sdc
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
set_dont_use {ICG* DFF* DHL* DLL* SDFL*}
estimate_parasitics -global_routing
report_slack "global route"
repair_timing -setup -repair_tns 20 -max_passes 5
# Hold buffers keep off paths under 20 ps of setup slack, as after the tree. The block keeps
# 10 ps of hold at FF on routed parasitics, and detailed routing took 10.8 ps of the global
# route's figure in the third pass (+18.4 to +7.6 ps), so the margin here is 25 ps.
repair_timing -hold -hold_margin 25 -setup_margin 20
# Slew and load after the hold buffers: in the second pass a hold buffer (HB4xp67) drove
# two write-data pins of a copy macro at 336 ps against the 320 ps limit.
repair_design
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
puts [format "global_route_seconds %d" $global_seconds]

