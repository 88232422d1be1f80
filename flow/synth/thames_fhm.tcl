set top thames_fhm

# the partition is hardened separately and enters the top as its abstract
set blackboxes {ru_port}

# combinational target for abc in ps, core_clk period less flop overhead
set abc_delay 850
