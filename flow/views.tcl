set input $::env(BUILD)/7_final.odb
set views $::env(BUILD)/views
file mkdir $views

# A timing model is written in a session that has only its own corner loaded. With both
# loaded, the fast model took the slow corner's clock-to-output and hid hold misses at the top.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
  source flow/common.tcl
  read_spef -corner $corners $views/hge_$corners.spef

  # TIMING MODEL
  # Input drive is left to the top, so the model is built from a copy of the SDC without
  # set_driving_cell. The copy is generated and stays in the build folder.
  set source [open constraints/hge_func.sdc]
  set model_sdc [open $views/hge_model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $source
  close $model_sdc
  set ::clock_tree_built 1
  source $views/hge_model.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corners -library_name hge_$corners -cell_name hge $views/hge_$corners.lib
  exit
}

set corners {slow fast}
source flow/common.tcl
set ::clock_tree_built 1

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/hge.lef

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/hge.v

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $views/hge_$corner.spef
}

# CONSTRAINTS
foreach corner $corners {
  read_spef -corner $corner $views/hge_$corner.spef
}
source constraints/hge_func.sdc
write_sdc -no_timestamp $views/hge.sdc
foreach corner $corners {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
