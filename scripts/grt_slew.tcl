# Clock-pin slew and slew/capacitance violators on global routes, at the slow corner.
# A measurement for the run records (runs/third_pass.rst), not a check and not a stage:
#   BUILD=build/hge openroad -no_init -exit -threads 2 scripts/grt_slew.tcl
# It prints the eight worst clock-pin slews and writes BUILD/grt_slew.rpt.
set input $::env(BUILD)/6_1_grt.odb
set corners {slow}
source flow/common.tcl
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl
estimate_parasitics -global_routing
set worst {}
foreach pin [all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  lappend worst [list $s [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */clk] { lappend worst [list [get_property $pin slew_max] [get_full_name $pin]] }
set worst [lsort -real -decreasing -index 0 $worst]
foreach w [lrange $worst 0 7] { puts "CLKSLEW $w" }
report_check_types -max_slew -max_capacitance -violators > $::env(BUILD)/grt_slew.rpt
puts "VIOL [exec wc -l $::env(BUILD)/grt_slew.rpt]"
