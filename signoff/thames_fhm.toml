include = ["signoff/thames_fhm.limits.toml", "signoff/thames_fhm.bumps.toml"]
design = "design.json"
# The top holds about five times the partition's cells and four copies of its layout, so every tool's time-out is
# four times the default.
patience = 4

[files]
synth = "build/thames_fhm/synth.v"
odb = "build/thames_fhm/final.odb"
gds = "build/thames_fhm/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/thames_fhm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/thames_fhm.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "ru_port"
lef = "build/ru_port/views/ru_port.lef"
gds = "build/ru_port/final.gds"
lib = { slow = "build/ru_port/views/ru_port_slow.lib", typical = "build/ru_port/views/ru_port_typical.lib", fast = "build/ru_port/views/ru_port_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.*"]
to = ["u_apb_regs.u_*_sync.sync_stage0_reg"]
reason = "APB request and acknowledge toggles, the core-ready level and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_*", "u_apb_regs.response_*"]
reason = "held request and response, read only after the toggle that follows them is synchronized"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_presetn"]
reason = "asserted asynchronously and released through reset synchronizers"

# The reset scheme wants flip-flops at the far end, and these end at a partition's pin, so the entry is taken on its
# reason here; the partition's own crossings check verifies the synchronizers behind the pin.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset_sync.reset_stage1_reg", "u_port_ctrl.in_reset[*]_reg"]
to = ["u_port*.port_rst"]
reason = "each port's reset, synchronous to core_clk, enters the port's receive and transmit domains through the partition's own reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode changes only between test modes, with the clocks stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["du_ul_tuser"]
reason = "the uplink stream's TUSER is always 0 (Thames-FHM interface, Top-level ports)"
