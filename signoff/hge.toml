include = "signoff/hge.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hge/1_synth.v"
odb = "build/hge/7_final.odb"
gds = "build/hge/7_final.gds"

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

# GOALS
# Increments per cycle over three periods of 2,048 full beats and a flush, with the ingress
# closed during each merge sweep. It shows the cost of the flushes, which the sustained
# goal of the specification leaves out.
[[goal]]
figure = "bench_min_long_run_increments_per_cycle"
min = 8.0
