# Clock-pin slew at TT and slew/capacitance violators at SS and FF on global routes, and the
# buffers of scan_en's tree. A measurement for the run records, not a check and not a stage:
#   BUILD=build/hge openroad -no_init -exit -threads 2 scripts/grt_slew.tcl
# It writes BUILD/grt_slew.rpt and fails if the database or any section is missing.
set build $::env(BUILD)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_1_grt.odb
set block [ord::get_db_block]

# LIBERTY
# Sign-off judges clock slew at TT, which the flow does not load.
source $platform/liberty_suppressions.tcl
define_corners typical slow fast
foreach {corner tag} {typical TT slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*]
    }
  }
  read_liberty -corner $corner $kit/fakeregfile_128x64.lib
  read_liberty -corner $corner $kit/fakeram7_256x32.lib
}
set ::clock_tree_built 1
source constraints/hge_flow.sdc
source $kit/routing.tcl
source $kit/rc.tcl
estimate_parasitics -global_routing

# CLOCK PIN SLEW
set pins [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]]
if {[llength $pins] == 0} {
  error "no register or macro clock pins found"
}
set typical [list [sta::find_scene typical]]
set slews {}
set over 0
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set slew 0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $typical max 0 3]
    if {![string is double -strict $value]} {
      error "unparsed slew '$value' at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew > 60.0} {
    incr over
  }
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set report [open $build/grt_slew.rpt w]
puts $report [format "clock_pins %d" [llength $slews]]
puts $report [format "clock_pins_over_60ps_tt %d" $over]
foreach entry [lrange $slews 0 7] {
  puts $report [format "clock_slew_tt_ps %.1f %s" {*}$entry]
}

# SLEW AND CAPACITANCE
foreach corner {slow fast} {
  set violators 0
  foreach line [split [report_check_types -max_slew -max_capacitance -violators -scene $corner] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr violators
    }
  }
  puts $report [format "slew_cap_violators_%s %d" $corner $violators]
}

# SCAN ENABLE TREE
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set frontier [list [[$port_buffer findITerm Y] getNet]]
set depth 0
set masters {}
set widest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        dict incr masters $name
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  if {[llength $next]} {
    incr depth
  }
  set frontier $next
}
puts $report [format "scan_en_tree_levels %d" $depth]
puts $report [format "scan_en_tree_buffers %s" $masters]
puts $report [format "scan_en_tree_max_fanout %d" $widest]
set big 0
foreach inst [$block getInsts] {
  if {[string match {BUFx24_*} [[$inst getMaster] getName]] || [string match {BUFx16f_*} [[$inst getMaster] getName]]} {
    incr big
  }
}
puts $report [format "bufx24_bufx16f_in_design %d" $big]
close $report
puts [exec cat $build/grt_slew.rpt]
