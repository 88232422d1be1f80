# tree cells, first flavour of the level
set clock_buffers [list BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_cluster 20
set clock_sink_diameter 40

# pin-to-register budget of core_clk inside the partition, fixed for the top by the partition's Liberty
set clock_insertion_max {core_clk 250 ru_rx_clk 350 ru_tx_clk 200}

# repair margins in ps
set hold_margin 8
set setup_margin 10

proc before_clock_tree {} {}
proc after_clock_tree {} {}
