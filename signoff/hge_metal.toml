include = "signoff/hge_metal.limits.toml"
design = "eco/metal/design.json"
patience = 4

[files]
synth = "build/hge_metal/1_synth.v"
odb = "build/hge_metal/7_final.odb"
gds = "build/hge_metal/7_final.gds"

# MACROS
# Liberty views are run-time copies without the placeholder power tables, so power.macro_mw carries the whole macro power.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hge_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification gives scan ports a budget in shift only. In func they are held to the
# budgets of their own domain's interface, so that nothing is left unconstrained.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# CLOCK-DOMAIN CROSSINGS
# Interface specification, "Clocks and resets" and "Command handshake".
[[crossing]]
scheme = "synchroniser"
from = ["active_format", "command_request", "core_acknowledge", "core_busy", "core_waited", "core_ready", "u_apb.u_sync_bank_full_0.d", "u_apb.u_sync_bank_full_1.d"]
reason = "single-bit levels and the request/acknowledge pair of the command handshake, each through a two-flop synchronizer (hge_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset pin, asserted and released through a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "APB reset pin, asserted and released through a two-flop synchronizer in apb_clk"

[[crossing]]
scheme = "qualified"
from = ["command_op", "command_format"]
to = ["u_command.op", "u_command.next_format"]
reason = "the APB command word is held while the request is high; the core copies it only when the synchronized request (u_command.u_sync_request) is taken"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[7]", "apb_prdata[9]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "reserved read-data bits, which the interface specification defines as zero in every register"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and write-data bits outside the defined fields of COMMAND, IRQ_STATUS and IRQ_ENABLE are ignored (interface specification, registers)"

# EXTRA BENCHES
# Far-path subtraction at exponent distance 24 with guard, round and sticky all set, in
# leader 4's second-level adder, which the random traffic of the main bench does not reach.
[[extra_bench]]
top = "hge_rounding_tb"
files = ["tests/extra/hge_rounding_tb.sv"]
plusargs = ["+test=rounding"]

# FAULTS IN THE REFUSAL CAUSE
# The mutant draw puts none in the few lines that release 2.2 adds, so each of these plants
# one in the patched copy, which the bench must catch.
[[fault]]
name = "pending_before_op"
build = "sed -i -e 's/if (~op_valid) begin/if (FIRST) begin/' -e 's/else if (busy) begin/else if (~op_valid) begin/' -e 's/if (FIRST) begin/if (busy) begin/' -e 's/refusal = CAUSE_OP;/refusal = CAUSE_TMP;/' -e 's/refusal = CAUSE_PENDING;/refusal = CAUSE_OP;/' -e 's/refusal = CAUSE_TMP;/refusal = CAUSE_PENDING;/' build/metal/src/rtl/hge_apb.sv"
fails = "bench"

[[fault]]
name = "not_ready_ignored"
build = "sed -i -e \"s/end else if (~core_ready_sync) begin/end else if (1'b0) begin/\" build/metal/src/rtl/hge_apb.sv"
fails = "bench"

[[fault]]
name = "accepted_write_keeps_cause"
build = "sed -i -e 's/if (command_write) begin/if (command_write \\& ~command_allowed) begin/' build/metal/src/rtl/hge_apb.sv"
fails = "bench"

[[fault]]
name = "apb_reset_keeps_cause"
build = "sed -i -e '/refusal_cause <= CAUSE_NONE;/d' build/metal/src/rtl/hge_apb.sv"
fails = "bench"

[[fault]]
name = "cause_bits_swapped"
build = "sed -i -e 's/read_data\\[6:5\\] = refusal_cause;/read_data[6:5] = {refusal_cause[0], refusal_cause[1]};/' build/metal/src/rtl/hge_apb.sv"
fails = "bench"

[[fault]]
name = "release_2_1_id"
build = "sed -i -e 's/4847_4503/4847_4502/' build/metal/src/rtl/hge_apb.sv"
fails = "bench"

# GOALS
# Release 2.0's outline, which the ECO keeps.
[[goal]]
figure = "die_area_um2"
max = 23487

# Increments per cycle over three periods of 2,048 full beats and a flush, as for release 2.0.
[[goal]]
figure = "bench_min_long_run_increments_per_cycle"
min = 8.0

# The change is made in metal alone, on the spare cells that release 2.1 carries.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 58 nets, 57 of which are routed again. The router also moves wires of
# neighbours, which took release 2.1's ECO from 314 touched nets to 1,212 changed ones, so
# the bound is four times the touched nets.
[[goal]]
figure = "nets_rerouted"
max = 232

# FROZEN
# The start is release 2.1's final database with its fill.
[frozen]
start = "build/hge_eco/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_29_SDFHx1_0", "spare_29_SDFHx1_1"]
reason = "the two spare flops that hold the refusal cause leave their tie for the pclk leaf clknet_1_0__leaf_pclk of the APB registers beside them; every other spare flop keeps its clock pin tied"
