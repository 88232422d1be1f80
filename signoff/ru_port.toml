include = "signoff/ru_port.limits.toml"
design = "designs/ru_port.json"

[files]
synth = "build/ru_port/synth.v"
odb = "build/ru_port/final.odb"
gds = "build/ru_port/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ru_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ru_port.sdc"]

# port budgets from the top's floorplan, against the mean arrival of core_clk
# the crossbar and settings inputs leave top registers in the centre and cross the 4:1 select and about 150 um of
# wire, so 600 ps of the cycle stay outside. port_rst must also reach the lane reset synchronizers on the south edge
# within its 800 ps crossing bound, so it keeps 450 ps outside and 350 ps inside. Outputs go to registers in the band
# just above the partition, and their 450 ps outside covers the wire, the setup time and 100 ps of skew.
[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["port_rst"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ul_*", "link_up", "rx_alive", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# lane ports count from the port clock's edge at the partition pin, as the top sees them through the partition's
# Liberty: 1.28 ns at the die edge, up to 20 ps of lane wire in the south strip, the receive clock up to 50 ps later
# at the pin, and the transmit clock up to 200 ps later through the south-strip trunk
[[timing.port]]
name = ["ru_rx_block"]
modes = ["func"]
input_ns = [-0.050, 1.300]
against = "pin"

[[timing.port]]
name = ["ru_tx_block"]
modes = ["func"]
output_ns = [0.0, 1.500]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.*", "u_tx_fifo.*"]
to = ["u_rx_fifo.*.sync_stage0_reg", "u_tx_fifo.*.sync_stage0_reg"]
reason = "FIFO pointers in Gray code, one bit changing per step, each bit bounded to 800 ps"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry*", "u_tx_fifo.entry_*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_lock_sync.sync_stage0_reg", "u_alive_sync.sync_stage0_reg"]
reason = "block lock level and the clock-alive divider of the receive domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["port_rst"]
to = ["u_rx_reset_sync.*", "u_tx_reset_sync.*"]
reason = "the port reset asserts the lane domains asynchronously and is released through their reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode changes only between test modes, with the clocks stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
