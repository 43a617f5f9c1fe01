set start [clock seconds]
set input $::env(BUILD)/4_2_spares.odb
source dual/flow/common.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_sdc constraints/hge_flow.sdc
source $kit/routing.tcl
set_dont_use {ICG* DFF* DHL* DLL* SDFL* HB*}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# SPARES
# The clusters stand stacked at their centres. Two free sites are kept on either side of
# each spare, because a spare that abutted a flop took the last access point of its scan
# enable pin in release 2.1. Spare gates and ties are kept from the resizer, spare flops
# stay free for the clock tree.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    dpl::set_padding_inst $inst 2 2
  }
}
puts "spares: [llength $spares] cells"

# DETAILED PLACEMENT
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $build/4_3_dpl.odb
# PORT BUFFERS
# Each port but the clocks meets one buffer at the die edge, so that the block's input load,
# its output drive and the wire behind either do not depend on the logic inside.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
detailed_placement

# SCAN ENABLE TREE
# repair_design drove scan_en's 4,083 loads through a chain of BUFx24 cells, 12 levels deep
# with up to 65 loads a net, and the router left M3 spacing markers between their wide output
# pins and the supply via stacks.
# scan_en is static in every sign-off mode, so its tree is built here by location from small
# buffers: BUFx4f leaves with at most 20 loads, BUFx6f above them with at most 16. The tree
# is marked dont_touch to keep later repair from resizing or rebuffering it.
proc split_by_location {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

set db [ord::get_db]
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_port_buffer ""
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_port_buffer [$iterm getInst]
  }
}
set scan_root_net [[$scan_port_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$scan_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
}
puts "scan_en: [llength $loads] loads behind [$scan_port_buffer getName]"

set level 0
set tree_parts {}
set master [$db findMaster BUFx4f_ASAP7_75t_L]
set size 20
while {1} {
  incr level
  set parents {}
  set index 0
  foreach group [split_by_location $loads $size] {
    set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_net_${level}_$index]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_parts $buffer $net
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_en level $level: $index [$master getName], at most $size loads each"
  set loads $parents
  set master [$db findMaster BUFx6f_ASAP7_75t_L]
  set size 16
  if {[llength $loads] == 1} {
    break
  }
}
[lindex $loads 0 2] connect $scan_root_net
global_connect

# global_connect skips dont_touch instances, so the supplies are joined first.
foreach part $tree_parts {
  $part setDoNotTouch 1
}
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
write_db $build/4_4_repair_design.odb

# TIMING REPAIR
# Setup at the slow corner. SLVT is allowed, and its share of the cells is pulled back
# under the 32% cap by power recovery if repair overshoots it. The 10 ps margin covers
# what legalization takes back.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
lassign [slvt_share] cells slvt share
puts [format "after repair: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 32} {
  repair_timing -recover_power 100
  puts [format "after recovery: %d cells, %d SLVT (%.1f%%)" {*}[slvt_share]]
}

# LEGALIZE
detailed_placement
check_placement -verbose
write_db $build/4_place.odb

# REPORTS
estimate_parasitics -placement
set report [open $build/4_place.rpt w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
lassign [slvt_share] cells slvt share
puts $report [format "cells %d" $cells]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt $share]

# scan_en tree, from the port buffer down
set frontier [list $scan_root_net]
set depth 0
set widest 0
set tree_masters {}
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
        dict incr tree_masters $name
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
puts $report [format "scan_en_tree_buffers %d (%s)" [tcl::mathop::+ 0 {*}[dict values $tree_masters]] $tree_masters]
puts $report [format "scan_en_tree_max_fanout %d" $widest]
close $report
report_design_area
puts [exec cat $build/4_place.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/4_place_paths.rpt

# Copy update loop (X), copy reads (T), merge and join adders and the all-pairs compare (P1)
# Synthesis names most X registers after the row link or the next copy's input that they
# drive, so the registers of each stage are found by their gated clock instead.
proc gated {gate} {
  set clocks [get_nets -of_objects [get_pins *.${gate}.u_icg/GCLK]]
  get_cells -of_objects [get_pins -of_objects $clocks -filter "direction == input"]
}
set x_result [gated u_x_gate]
report_checks -path_delay max -from $x_result -to $x_result -format full -digits 1 > $build/4_place_loop.rpt
report_checks -path_delay max -from [get_cells *u_copy.t_newest*] -to $x_result \
  -format full -digits 1 >> $build/4_place_loop.rpt
report_checks -path_delay max -from [get_cells *u_regfile.u_macro] -to [get_cells *u_copy.t_operand*] \
  -format full -digits 1 > $build/4_place_read.rpt
report_checks -path_delay max -from [get_cells *u_regfile.u_macro] -to [gated u_merge_t_gate] \
  -format full -digits 1 >> $build/4_place_read.rpt
report_checks -path_delay max -from [gated u_merge_t_gate] -to [gated u_merge_x_gate] \
  -format full -digits 1 > $build/4_place_merge.rpt
report_checks -path_delay max -from [gated u_join_gate] -to [gated u_output_gate] \
  -format full -digits 1 >> $build/4_place_merge.rpt
report_checks -path_delay max -from [get_cells {u_lanes.a_bin* u_lanes.a_op*}] \
  -to [get_cells {u_lanes.u_conflict.p1_member* u_lanes.u_conflict.p1_leader*}] -format full -digits 1 > $build/4_place_compare.rpt
foreach name {loop read merge compare} {
  foreach line [split [exec cat $build/4_place_$name.rpt] "\n"] {
    if {[regexp {slack} $line]} {
      puts "$name: [string trim $line]"
    }
  }
}

# RUN
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
puts [format "session %d s, peak memory %d MB" [expr {[clock seconds] - $start}] [expr {$peak_kb / 1024}]]
