[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_verilog -lib fakeram_256x64.v
read_slang --top ul_port_store thames_pkg.sv sram_256x64.sv ul_port_store.sv ul_port_store_head.sv
prep -top ul_port_store
cutpoint -blackbox

[files]
thames_pkg.sv ${FORMAL_RTL}/thames_pkg.sv
sram_256x64.sv ${FORMAL_RTL}/sram_256x64.sv
ul_port_store.sv ${FORMAL_RTL}/ul_port_store.sv
sim/fakeram_256x64.v
formal/ul_port_store_head.sv
