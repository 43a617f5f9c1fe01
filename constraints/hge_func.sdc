# CLOCKS
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both macros have a typical view only, which is read at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {req_ready scan_out*}]
set_load 10 [get_ports {res_valid res_data* res_last apb_prdata* apb_pready apb_pslverr irq}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Request lanes
set request_inputs [get_ports {req_valid req_bin* req_weight* req_op*}]
set_input_delay {*}$core -max 450 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Result stream
set_input_delay {*}$core -max 550 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -max 600 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains
# The last chain holds the APB flops, so its ports are timed against apb_clk.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $last_chain} {incr chain} {
  set_input_delay {*}$core -max 450 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max 4000 [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$apb -max 4500 [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$last_chain\]"]

# RESETS
# rst_n and presetn are asynchronous at the pins and enter two-flop synchronizers. Each gets a
# zero input delay for check_setup, a bound of the specification's 1.25 ns and no hold check.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports presetn]
set_max_delay -ignore_clock_latency 1250 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing ends in a synchronizer or a held
# register, so the crossing is bounded to the specification's 1.25 ns with no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
