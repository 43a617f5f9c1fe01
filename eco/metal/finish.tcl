set input $::env(BUILD)/6_eco.odb
source flow/common.tcl
set block [ord::get_db_block]

# The fill of release 2.1 stays as it is, so the stage only checks the placement and streams.
global_connect
check_placement -verbose

# DATABASE AND DEF
write_db $build/7_final.odb
write_def $build/7_final.def

# GDS
# As for release 2.0: the macros have abstracts only, and the layer map and LEF list are
# those of the seven-metal .lyt from the kit.
set gds_files [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=hge \
  -rd in_def=$build/7_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$build/7_final.gds \
  -rd tech_file=$kit/asap7_7m.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# REPORTS
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
set report [open $build/7_final.rpt w]
puts $report [format "fill_cells %d" $fill]
puts $report [format "instances %d" [llength [$block getInsts]]]
close $report
puts [exec cat $build/7_final.rpt]
