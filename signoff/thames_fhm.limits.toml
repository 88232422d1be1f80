kind = "block"
kit = "asap7"
cells = 196000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ru_rx_clk*"]
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["ru_tx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["du_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["ru_rx_block*", "ru_tx_block*"]
modes = ["func"]
input_ns = [0.0, 1.280]
output_ns = [0.0, 1.280]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_dl_latency_cycles"
max = 12

[[goal]]
figure = "bench_dl_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ul_prb_cycles"
max = 6

[[goal]]
figure = "bench_ul_window_ns"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 74230
