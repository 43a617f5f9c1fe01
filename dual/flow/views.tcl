set input $::env(BUILD)/7_final.odb
set views $::env(BUILD)/views
file mkdir $views

# TIMING MODEL
# A timing model is written in a session that has only its own corner loaded. With several
# loaded, the fast model took the slow corner's clock-to-output and hid hold misses at the top.
# The session loads its corner here, because common.tcl knows only SS and FF.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set kit $::env(KIT)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_db $input
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach vt {LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*]
    }
  }
  read_liberty -corner $corner $kit/fakeregfile_128x64.lib
  read_liberty -corner $corner $kit/fakeram7_256x32.lib
  read_spef -corner $corner $views/hge_dual_$corner.spef

  # Input drive is left to the top, because write_timing_model counts the driving cell into
  # every arc. The model is built from a generated copy of the SDC without set_driving_cell.
  set source [open constraints/hge_func.sdc]
  set model_sdc [open $views/hge_dual_model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $source
  close $model_sdc
  set ::clock_tree_built 1
  source $views/hge_dual_model.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name hge_dual_$corner -cell_name hge_dual $views/hge_dual_$corner.lib
  exit
}

# MODE CONSTRAINTS
# Each mode is written in its own session, so that the two SDCs do not add up.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  source flow/common.tcl
  read_spef -corner slow $views/hge_dual_slow.spef
  set ::clock_tree_built 1
  source constraints/hge_$mode.sdc
  write_sdc -no_timestamp $views/hge_dual_$mode.sdc
  exit
}

source flow/common.tcl
set ::clock_tree_built 1

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/hge_dual.lef

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/hge_dual.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/hge_dual_slow.spef
file copy -force $views/hge_dual_slow.spef $views/hge_dual_typical.spef
file copy -force $views/hge_dual_slow.spef $views/hge_dual_fast.spef
