set input $::env(BUILD)/6_last_eco.odb
source flow/common.tcl
set block [ord::get_db_block]

# FILL
# A gap takes fill of its neighbours' threshold implant, so both flavours are offered.
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DATABASE AND DEF
write_db $build/7_final.odb
write_def $build/7_final.def

# GDS
# The macros have abstracts only, so their cells stay empty in the stream. The layer map
# and LEF list are those of the seven-metal .lyt from the kit.
set gds_files [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=hge_dual \
  -rd in_def=$build/7_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$build/7_final.gds \
  -rd tech_file=$kit/asap7_7m.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# REPORTS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set layers [exec $python -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    if not top.begin_shapes_rec(index).at_end():
        info = layout.get_info(index)
        print(f"{info.layer}/{info.datatype}")
} $build/7_final.gds]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
set report [open $build/7_final.rpt w]
puts $report [format "fill_cells %d" $fill]
puts $report [format "instances %d" [llength [$block getInsts]]]
puts $report "gds_layers [lsort -dictionary [split $layers]]"
close $report
puts [exec cat $build/7_final.rpt]
