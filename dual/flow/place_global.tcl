set start [clock seconds]
set input $::env(BUILD)/3_pdn.odb
source dual/flow/common.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_sdc constraints/hge_flow.sdc
source $kit/routing.tcl

# CELL CHOICE
# Synthesis maps most logic outside the copy loop to fractional drive strengths, and the
# repair must be free to swap those cells to their SLVT twins.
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
# scan_en has no buffer tree yet, and its slew at the scan-enable pins would make the worst
# slack that timing-driven placement weighs every net against. It is held constant until
# its tree is built, as sign-off holds it in each mode.
set_case_analysis 0 [get_ports scan_en]
set density [expr {min(0.9, $cell_area / $free + 0.10)}]
puts [format "placement density %.3f (cells %.1f%% of the free rows)" $density [expr {100 * $cell_area / $free}]]
global_placement -timing_driven -routability_driven -density $density
write_db $build/4_1_gpl.odb

# COLUMN DENSITY
# A lane column runs the full core height and holds the lane's two copies, their channel and
# the band below or above them. Columns are cut at the east halo edges of the north row's
# set 1 copies, and the last column holds the banks.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {[regexp {memory\\?\[1\\?\]} [$inst getName]] && [$box yMin] > $middle} {
    lappend edges [expr {[$box xMax] + [$halo xMax]}]
  }
}
set edges [concat [$core xMin] [lsort -integer $edges] [$core xMax]]
set scale [expr {double($units) * $units}]
set report [open $build/4_1_gpl_columns.rpt w]
puts $report [format "%-7s %9s %9s %9s %9s" column x_um cells_um2 free_um2 density]
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
  set left [lindex $edges $column]
  set right [lindex $edges [expr {$column + 1}]]
  # Free area is the rows' own, so the halos, the dropped corners and the rows cut between the
  # banks are left out.
  set column_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {$dx > 0} {
      set column_area [expr {$column_area + double($dx) * [$box dy]}]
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
    if {$x >= $left && $x < $right} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts $report [format "%-7d %4.0f-%-4.0f %9.1f %9.1f %9.3f" $column [expr {$left / $units}] [expr {$right / $units}] \
    [expr {$used / $scale}] [expr {$column_area / $scale}] [expr {$used / $column_area}]]
}
close $report
puts [exec cat $build/4_1_gpl_columns.rpt]

# SCAN CHAINS
puts [exec openroad -python -exit -no_init -no_splash dual/flow/scan.py stitch $build/4_1_gpl.odb \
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

# RUN
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
puts [format "session %d s, peak memory %d MB" [expr {[clock seconds] - $start}] [expr {$peak_kb / 1024}]]
