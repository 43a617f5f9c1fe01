yosys -import

set build $::env(BUILD)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lanes $::env(LANES)

# LIBRARIES
# Synthesis maps to LVT at the slow corner only. SLVT is left to the resizer.
set cell_lib $kit/asap7sc7p5t_LVT_SS.lib
set macro_libs [list $kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib]
foreach lib [concat $cell_lib $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set sources $::env(RTL_FILES)
} else {
  set sources [list -f $::env(RTL_LIST)]
}
read_slang --top hge_dual -G LANES=$lanes --ignore-assertions \
  --blackboxed-module fakeregfile_128x64 \
  --blackboxed-module fakeram7_256x32 \
  {*}$sources
hierarchy -check -top hge_dual

# GENERIC SYNTHESIS
# Resource sharing found nothing to share in this design and took nine of the fifteen
# minutes of synthesis, so it is skipped.
synth -top hge_dual -flatten -noabc -noshare -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# REGISTER NAMES
# Tcl's own rename hides the Yosys command of that name.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# Every RTL flop is synchronous and rising-edge. DFFHQx4 has no scan twin, and the
# asynchronous, falling-edge and scan flops are excluded so that anything else fails to map.
dfflibmap -liberty $cell_lib \
  -dont_use DFFHQx4_ASAP7_75t_L \
  -dont_use DFFASRHQNx1_ASAP7_75t_L \
  -dont_use DFFLQ*_ASAP7_75t_L \
  -dont_use SDF*_ASAP7_75t_L
opt
setundef -zero

# LOGIC
# The copy update loop (the forwarding mux and the adder behind each copy's X register,
# found backward from the adder's output wire) is mapped on its own for least delay and
# without fractional cells, because it cannot be pipelined. Everything else gets a delay
# target with area recovery and may use the fractional cells. The tree adders have two
# cycles each, so that took the cell area from 11,843 to 9,365 um2. The same mapping of
# single-cycle trees missed placed setup by 130 to 370 ps.
# A map -D target is read on the mapper's own scale, where the least delay of the loop is
# about 1700. A target of 2400 let the tree halves grow to 1.26 ns before placement, and
# 1300 and 1500 gave the same netlist, with halves of 1.03 ns at most.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

proc abc_script {path map} {
  set script [open $path w]
  puts $script [join [list strash dch $map topo "stime -c" "buffer -c" "upsize -c" "dnsize -c" "upsize -c" "dnsize -c"] "\n"]
  close $script
}
abc_script $build/abc_loop.script "map -B 0.9"
abc_script $build/abc.script "map -B 0.9 -D 1500"

select -set loop w:*u_copy.result* %cie*
select -assert-min [expr {$lanes * 1000}] @loop
select -set rest * @loop %d

abc -constr $build/abc.constr -liberty $cell_lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -script $build/abc_loop.script @loop
abc -constr $build/abc.constr -liberty $cell_lib \
  -dont_use SDF* -dont_use ICG* \
  -script $build/abc.script @rest

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# OUTPUTS
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Stat prints large areas with three digits, so areas are taken from the Liberty cells.
set report [tee -q -s result.string stat -liberty $cell_lib -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]]
set families {}
set cells 0
set cell_area 0.0
set flops 0
set macros 0
set macro_area 0.0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> count cell]} {
    continue
  }
  set area [expr {$count * [rtlil::get_attr -mod -string $cell area]}]
  if {[string match fake* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
    dict incr families $cell $count
    continue
  }
  regexp {^(.+?)x(?:p?\d)} $cell -> family
  dict incr families $family $count
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $family]} {
    incr flops $count
  }
}

set stat [open $build/1_synth.stat w]
puts $stat [format "%-20s %s" lanes $lanes]
puts $stat [format "%-20s %d" cells $cells]
puts $stat [format "%-20s %d" flops $flops]
puts $stat [format "%-20s %.1f" cell_area_um2 $cell_area]
puts $stat [format "%-20s %d" macros $macros]
puts $stat [format "%-20s %.1f" macro_area_um2 $macro_area]
puts $stat ""
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
  puts $stat [format "%-20s %d" $family $count]
}
puts $stat $report
close $stat
