kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ru_rx_clk"]
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["ru_tx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "die_area_um2"
max = 6430
