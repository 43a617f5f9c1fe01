set input $::env(BUILD)/3_pdn.odb
source flow/common.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_sdc constraints/hge_flow.sdc
source $kit/routing.tcl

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

# CELL CHOICE
# Synthesis maps most logic outside the copy loop to fractional drive strengths, and the
# repair must be free to swap those cells to their SLVT twins. With them barred it made
# one pass, gave up (RSZ-0062) and swapped only 2.9% of the cells in a trial.
set_dont_use {ICG* DFF* DHL* DLL* SDFL* HB*}

# GLOBAL PLACEMENT
# The target leaves ten points above the cells' share of the free rows.
set free 0
set cell_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
# scan_en has no buffer tree yet, and its 55 ns slew at the scan-enable pins would make
# the worst slack that timing-driven placement weighs every net against. It is held
# constant until its tree is built, as sign-off holds it in each mode.
set_case_analysis 0 [get_ports scan_en]
set density [expr {min(0.9, $cell_area / $free + 0.10)}]
puts [format "placement density %.3f (cells %.1f%% of the free rows)" $density [expr {100 * $cell_area / $free}]]
global_placement -timing_driven -routability_driven -density $density
write_db $build/4_1_gpl.odb

# COLUMN DENSITY
# The band between the macro rows is cut at the copies' east edges.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
set edges {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[$box yMin] < $middle} {
    set band_low [expr {max($band_low, [$box yMax] + [$halo yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - [$halo yMin])}]
    lappend edges [$box xMax]
  }
}
set edges [concat [$core xMin] [lsort -integer $edges] [$core xMax]]
set report [open $build/4_1_gpl_columns.rpt w]
puts $report [format "%-7s %9s %9s %9s %9s" column x_um cells_um2 free_um2 density]
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
  set left [lindex $edges $column]
  set right [lindex $edges [expr {$column + 1}]]
  set column_area [expr {double($right - $left) * ($band_high - $band_low)}]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    set dx [expr {min($x2, $right) - max($x1, $left)}]
    set dy [expr {min($y2, $band_high) - max($y1, $band_low)}]
    if {$dx > 0 && $dy > 0} {
      set column_area [expr {$column_area - double($dx) * $dy}]
    }
  }
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $left && $x < $right && $y >= $band_low && $y < $band_high} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {double($units) * $units}]
  puts $report [format "%-7d %4.0f-%-4.0f %9.1f %9.1f %9.3f" $column [expr {$left / $units}] [expr {$right / $units}] \
    [expr {$used / $scale}] [expr {$column_area / $scale}] [expr {$used / $column_area}]]
}
close $report
puts [exec cat $build/4_1_gpl_columns.rpt]

# SCAN CHAINS
puts [exec openroad -python -exit -no_init -no_splash flow/scan.py stitch $build/4_1_gpl.odb \
  $build/4_2_scan_chains.tcl $build/scan_chains.json 2>@ stderr]
source $build/4_2_scan_chains.tcl
foreach chain $scan_chains {
  lassign $chain scan_in scan_out flops
  set port [$block findBTerm $scan_in]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $port connect $net
  }
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
  }
  [$block findBTerm $scan_out] connect $net
}
write_db $build/4_2_scan.odb

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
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

# Copy update loop (X), copy read (T) and the all-pairs compare (P1)
# Synthesis names most X registers after the row link or the next copy's input that they
# drive, so they are found by their gated clock instead (X result and bin).
set x_result [get_cells -of_objects [get_pins -of_objects [get_nets *u_copy.u_x_gate.gated_clk] -filter "direction == input"]]
report_checks -path_delay max -from $x_result -to $x_result -format full -digits 1 > $build/4_place_loop.rpt
report_checks -path_delay max -from [get_cells *u_copy.t_newest*] -to $x_result \
  -format full -digits 1 >> $build/4_place_loop.rpt
report_checks -path_delay max -from [get_cells *u_regfile.u_macro] -to [get_cells *u_copy.t_operand*] \
  -format full -digits 1 > $build/4_place_read.rpt
report_checks -path_delay max -from [get_cells {u_lanes.a_bin* u_lanes.a_op*}] \
  -to [get_cells {u_lanes.u_conflict.p1_member* u_lanes.u_conflict.p1_leader*}] -format full -digits 1 > $build/4_place_compare.rpt
foreach name {loop read compare} {
  foreach line [split [exec cat $build/4_place_$name.rpt] "\n"] {
    if {[regexp {slack} $line]} {
      puts "$name: [string trim $line]"
    }
  }
}
