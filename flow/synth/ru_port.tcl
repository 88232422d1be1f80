set top ru_port
set blackboxes {}

# combinational target for abc in ps, core_clk period less flop overhead
set abc_delay 850
