set build $::env(BUILD)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corners]} {
  set corners slow
}

# LAYOUT VIEWS
# The stage names its starting point in input before sourcing this file. A database
# brings its own technology and cell views.
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $kit/asap7_tech_7m.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram7_256x32.lef
}

# TIMING VIEWS
source $platform/liberty_suppressions.tcl
define_corners {*}$corners

# The cell libraries go first, since the first Liberty read sets the SDC units (ps, fF).
# The macro views are in ns and pF, and their one typical view serves every corner.
set corner_tags {slow SS fast FF}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*]
    }
  }
  read_liberty -corner $corner $kit/fakeregfile_128x64.lib
  read_liberty -corner $corner $kit/fakeram7_256x32.lib
}

# NETLIST
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design hge_dual
}

# PARASITICS
source $kit/rc.tcl
