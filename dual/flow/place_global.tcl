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

# EAST CORNERS
# East of the last pair of each macro row, beside the banks' column, no macro stands. In the
# first placement these two corners drew most of the update logic of lanes 3 and 4 (2,823 and
# 2,547 cells) out of the channels between their copies, so they are closed to cells. The
# band between them, with the banks, the port buffers and the pins, stays open.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_east [$core xMin]
set north_low [$core yMax]
set south_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set row_east [expr {max($row_east, [$box xMax] + [$halo xMax])}]
  if {[$box yMin] > $middle} {
    set north_low [expr {min($north_low, [$box yMin] - [$halo yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax] + [$halo yMax])}]
  }
}
set corners [list [list $row_east $north_low [$core xMax] [$core yMax]] \
  [list $row_east [$core yMin] [$core xMax] $south_high]]
set corner_area 0
foreach corner $corners {
  lassign $corner x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  set corner_area [expr {$corner_area + double($x2 - $x1) * ($y2 - $y1)}]
  puts [format "corner closed to cells: %.3f %.3f %.3f %.3f um" [expr {double($x1) / $units}] \
    [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# GLOBAL PLACEMENT
# The target leaves ten points above the cells' share of the free rows, the closed corners
# left out.
set free [expr {-$corner_area}]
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
  if {[regexp {memory\\?\[1\\?\]} [$inst getName]] && [$box yMin] > $middle} {
    lappend edges [expr {[$box xMax] + [$halo xMax]}]
  }
}
# The closed corners hold no free rows either.
set keepouts [concat $keepouts $corners]
set edges [concat [$core xMin] [lsort -integer $edges] [$core xMax]]
set scale [expr {double($units) * $units}]
set report [open $build/4_1_gpl_columns.rpt w]
puts $report [format "%-7s %9s %9s %9s %9s" column x_um cells_um2 free_um2 density]
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
  set left [lindex $edges $column]
  set right [lindex $edges [expr {$column + 1}]]
  set column_area [expr {double($right - $left) * [$core dy]}]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    set dx [expr {min($x2, $right) - max($x1, $left)}]
    set dy [expr {min($y2, [$core yMax]) - max($y1, [$core yMin])}]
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
