include = "signoff/hge_dual.limits.toml"
design = "dual/design.json"
patience = 4

[files]
synth = "build/hge_dual/1_synth.v"
odb = "build/hge_dual/7_final.odb"
gds = "build/hge_dual/7_final.gds"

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

# POWER
# The sustained workload alone, eight increments a cycle with its flushes. Trace runs start
# from their own power-up and idle most of the time, so none may share its entry.
[power]
workload = "+test=workload"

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
# Interface specification, "Clocks and resets", "Command handshake" and "EPOCH_BEATS".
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
to = ["u_command.op", "u_command.set_format"]
reason = "the APB command word is held while the request is high; the core copies it only when the synchronized request (u_command.u_sync_request) is taken"

[[crossing]]
scheme = "qualified"
from = ["ended_beats"]
to = ["u_apb.epoch_beats"]
reason = "the core keeps the ending epoch's beat count from the edge after the epoch edge until the next command is taken; the APB side loads it only when it sees the command's busy and acknowledge low again through their synchronizers, and no new command can be taken before that"

# GOALS
# The frozen outline of hge_dual, 161.190 x 193.050 um (31,117.7 um2), from its first
# synthesis at 56% and 1.2:1. The specification's limit stays in the limits file.
[[goal]]
figure = "die_area_um2"
max = 31118

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and write-data bits outside the defined fields of COMMAND, IRQ_STATUS and IRQ_ENABLE are ignored (interface specification, registers)"
