set input $::env(BUILD)/4_place.odb
set corners {slow fast}
source flow/common.tcl
set block [ord::get_db_block]
set sdc constraints/hge_flow.sdc
read_sdc $sdc
source $kit/routing.tcl
set_dont_use {ICG* DFF* DHL* DLL* SDFL* HB*}
set start [clock seconds]

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own, which clocked the
# macros well ahead of their flops. They are taken off clk here and hung on the register
# tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks [list $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off [$clock_net getName]"

# CLOCK TREE
# Clock wires are estimated as M5, where the tree is routed, in place of the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5
# Dummy loads are left out. With two corners loaded the tree builder finds no master
# for them and stops (CTS-0118).
set instances_before [llength [$block getInsts]]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
set tree_buffers [expr {[llength [$block getInsts]] - $instances_before}]

# CONSTRAINTS AFTER THE TREE
# The SDC is read again so that port budgets refer to the built tree.
set ::clock_tree_built 1
source $sdc
estimate_parasitics -placement
# DELAY BUFFERS IN FRONT OF THE UNGATED REGISTERS
# The tree builder balances the ungated registers against the gated branches by a chain of
# delay buffers (delaybuf_*) from the clock port to the head of their tree (clkbuf_regs_*).
# On the third pass's tree (SS, placement parasitics) the ungated registers arrived at 322
# to 369 ps against 290 to 349 ps behind the gates, one delay buffer late. Taking the
# chain's last buffer off moved the latest register arrival from 392.9 to 371.9 ps and
# cost 2.2 ps of hold at the worst path; a second one cost 11.4 ps of hold for 7.6 ps
# more. One buffer comes off a chain of two or more.
set chain_removed {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set chain {}
  set next [$iterm getInst]
  while {[string match delaybuf_* [$next getName]]} {
    lappend chain $next
    set loads {}
    foreach load [[[$next findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set next [lindex $loads 0]
  }
  if {[llength $chain] >= 2 && [string match clkbuf_regs_* [$next getName]]} {
    set last [[lindex $chain end] getName]
    # remove_buffers with an empty or unmatched list strips every buffer, the tree too.
    if {$last eq "" || [get_cells -quiet $last] eq ""} {
      error "delay buffer $last not found"
    }
    remove_buffers $last
    lappend chain_removed $last
    puts "$last taken off a chain of [llength $chain] delay buffers in front of [$next getName]"
  }
}
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, so each macro gets a BUFx12 of its own, fed from the net
# that drives the nearest ungated leaf buffer. Hung on the root of the register tree, the
# ten buffers and their wires to the die edge slowed the whole tree's first level and
# spread the register arrivals from 276-322 ps to 296-392 ps (5th to 95th percentile, SS).
# One level above a leaf, the macro buffer stands in for a leaf buffer and arrives near
# the registers' mean.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [sta::sta_to_db_pin $pin] 1
}
proc ungated {net clock_net} {
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_clocks $iterm]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers && [ungated $net $clock_net]} {
    lappend leaves [$driver getInst]
  }
}
puts "[llength $leaves] ungated leaf buffers"

# REGISTERS ON TRUNK NETS
# The tree builder leaves a few registers on a net that also drives leaf buffers. They are
# clocked a leaf buffer early, and their trunk net is the longest that a register sees: in
# the second pass two flops of lane 0's copy sat on a level-2 net of 78 x 76 um and slewed
# 110 ps at SS on global routes. Each moves to the nearest leaf buffer that drives registers
# only.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set trunks {}
set pure_leaves {}
foreach leaf $leaves {
  if {[drives_buffers [[$leaf findITerm Y] getNet]]} {
    lappend trunks $leaf
  } else {
    lappend pure_leaves $leaf
  }
}
set moved_registers 0
foreach trunk $trunks {
  foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
    if {![dict exists $register_clocks $iterm]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 1e30
    foreach leaf $pure_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "%s moved from %s to %s (%.1f um away)" [[$iterm getInst] getName] [$trunk getName] \
      [$nearest getName] [expr {$best / 1000.0}]]
    incr moved_registers
  }
}
puts "$moved_registers registers moved off trunk nets"
set leaves $pure_leaves
# LEAF BUFFERS AWAY FROM THEIR REGISTERS
# The tree builder leaves some buffers that drive registers only at the branch point of the
# level above, away from their registers. In the release run two such buffers of lane 4's
# gated tree stood 60 um from their eight registers each, and those registers' clock pins
# slewed 62.6 ps at TT on the routed wires (limit 60), the only clock pins over the limit;
# the tree had been repaired to 40 ps on estimated wires. Such a buffer moves to the
# centre of its registers, so that the long wire is its input, which the parent buffer
# drives, and not the registers' leaf net. Legalization follows below.
set leaf_reach [ord::microns_to_dbu 15.0]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![dict exists $register_clocks $iterm]} {
      set registers_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$registers_only || $sinks == 0} {
    continue
  }
  set buffer [$driver getInst]
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance <= $leaf_reach} {
    continue
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s moved %.1f um to the centre of its %d registers on %s" [$buffer getName] \
    [expr {$distance / 1000.0}] $sinks [$net getName]]
  incr moved_leaves
}
puts "$moved_leaves leaf buffers moved to their registers"

set db [ord::get_db]
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
# The mean also brings the timing up to date for the arrivals below.
set register_mean [mean_clock_arrival core_clk slow]
puts [format "register mean arrival %.1f ps at slow" $register_mean]
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry inst pin_name
  dict lappend macro_pins $inst [$inst findITerm $pin_name]
}
set index 0
dict for {inst pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$nearest getName]/A] vertices] 0] rise]
  set arrival [sta::time_sta_ui [dict get $arrivals core_clk slow]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %s fed from %s (%.1f ps at slow, leaf %s)" [$inst getName] [$buffer getName] \
    [$feed getName] $arrival [$nearest getName]]
  incr index
}

# MACRO BRANCHES
# Fed straight from a leaf's feed net, the macro buffers stretched that trunk net to the die
# edge: in the second pass one level-2 net carried three macro buffers, ten leaf buffers
# and two flops over 78 x 76 um, and its flops' clock pins slewed 74 ps at TT. Each feed
# net that got macro buffers now passes them to a buffer of their own, driven from the
# feed net's own input, so that the macros keep the registers' depth and the trunk its
# length.
set by_feed {}
for {set i 0} {$i < $index} {incr i} {
  set buffer [$block findInst clkbuf_macro_$i]
  dict lappend by_feed [[$buffer findITerm A] getNet] $buffer
}
set branch 0
dict for {feed buffers} $by_feed {
  set parent [[$feed getFirstOutput] getInst]
  set upstream [[$parent findITerm A] getNet]
  set x 0
  set y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set x [expr {$x + $bx}]
    set y [expr {$y + $by}]
  }
  set count [llength $buffers]
  set head [odb::dbInst_create $block $macro_buffer clkbuf_macro_branch_$branch]
  set net [odb::dbNet_create $block clknet_macro_branch_$branch]
  $net setSigType CLOCK
  [$head findITerm A] connect $upstream
  [$head findITerm Y] connect $net
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }
  $head setLocation [expr {$x / $count}] [expr {$y / $count - [ord::microns_to_dbu 4.0]}]
  $head setPlacementStatus PLACED
  puts [format "%s: %d macro buffers moved off %s, fed from %s" [$head getName] $count \
    [$feed getName] [$upstream getName]]
  incr branch
}
global_connect
detailed_placement
estimate_parasitics -placement
set cts_seconds [expr {[clock seconds] - $start}]
foreach corner $corners {
  puts [format "before repair %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
write_db $build/5_1_tree.odb

# SETUP REPAIR
repair_timing -setup -repair_tns 50 -max_passes 5
set after_setup [llength [$block getInsts]]

# HOLD REPAIR
# The HB delay cells are freed for hold only. The margin covers the few picoseconds by
# which flat timing at the top reads worse than the block alone. A hold buffer may not take
# a path under 40 ps of setup slack: in the first pass one sat 94 ps after the launch on the
# worst routed setup path (lane 0's tree addend to lane 2's upper adder), and placement
# estimates read setup about 40 ps better than the routed wires.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -setup_margin 40
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb
set total_seconds [expr {[clock seconds] - $start}]

# REPORTS
estimate_parasitics -placement
set report [open $build/5_cts.rpt w]
puts $report [format "tree_buffers %d" $tree_buffers]
puts $report [format "macro_buffers %d" $index]
puts $report [format "leaf_buffers_moved %d" $moved_leaves]
puts $report [format "delay_buffers_removed %d %s" [llength $chain_removed] $chain_removed]
puts $report [format "hold_buffers %d" $hold_buffers]
puts $report [format "cells %d" [llength [$block getInsts]]]
set slvt [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts $report [format "slvt_cells %d" $slvt]
# Insertion delay and skew: each register's clock arrival, midway between early and late,
# as the port budgets count it; skew is the spread from the earliest to the latest register.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
  foreach clock {core_clk apb_clk} {
    set values {}
    dict for {pin times} [dict get $latencies $clock] {
      lappend values [sta::time_sta_ui [dict get $times $corner]]
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts $report [format "%s_%s_mean_latency_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    puts $report [format "%s_%s_latency_min_p5_p95_max_ps %.1f %.1f %.1f %.1f" $clock $corner \
      [lindex $values 0] [lindex $values [expr {$count / 20}]] \
      [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
    puts $report [format "%s_%s_skew_ps %.1f" $clock $corner [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
foreach corner $corners {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
  puts $report [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
}
puts $report [format "tree_seconds %d" $cts_seconds]
puts $report [format "stage_seconds %d" $total_seconds]
close $report

# Latency at the sinks
report_clock_min_period > $build/5_cts_period.rpt
foreach corner $corners {
  report_clock_latency -clocks {core_clk apb_clk} -scenes $corner > $build/5_cts_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner > $build/5_cts_skew_$corner.rpt
}

# Latency at the macro clock pins
set macro_report [open $build/5_cts_macros.rpt w]
puts $macro_report [format "%-50s %-5s %8s %8s" pin corner ps mean_ps]
foreach entry $macro_clocks {
  lassign $entry inst pin_name
  set pin [get_pins "[$inst getName]/$pin_name"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach corner $corners {
    set latency [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
    puts $macro_report [format "%-50s %-5s %8.1f %8.1f" [get_full_name $pin] $corner $latency \
      [mean_clock_arrival core_clk $corner]]
  }
}
close $macro_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $build/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_cts_hold.rpt
puts [exec cat $build/5_cts.rpt $build/5_cts_macros.rpt]
