kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["res_*", "apb_*", "irq"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_min_increments_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_flush_cycles"
max = 1200

# Long-run rate with a flush after every 2,048 full beats, which the second copy set is for
[[goal]]
figure = "bench_min_long_run_increments_per_cycle"
min = 8.0
