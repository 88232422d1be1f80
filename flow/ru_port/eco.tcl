# repair margins on the routed database, in ps, and the delay cell for hold
set eco_setup_margin 0
set eco_hold_margin 10
set eco_hold_cell HB1xp67_ASAP7_75t_R

# instances resized by hand, as {instance master} pairs; the clock tree's leaves are sized for routing
set eco_resize {}

# Cells put in front of pins and ports, as {pattern count cell}. Shift mode times two kinds of path that
# functional mode does not: a scan input against the scan_clk mean, and a synchronizer's first stage, whose data
# come from the tree of another domain. On the routed partition in shift mode the first register of the core
# chain missed hold by 46.6 ps at SS and 29.9 ps at FF, and the first stages by 15 to 19 ps, so those pins get
# delay cells of about 40 ps at FF and 75 ps at SS. port_rst and scan_clk reached gates and the clock muxes with
# no buffer, which sign-off's port check does not allow.
set eco_fixed_cells {
  scan_in*           2 HB4xp67_ASAP7_75t_R
  *sync_stage0_reg/D 1 HB4xp67_ASAP7_75t_R
  port_rst           1 BUFx4f_ASAP7_75t_R
  scan_clk           1 BUFx4f_ASAP7_75t_R
}

# The stage reads the extraction back into each timing corner, so that its repairs see sign-off's figures. Run
# r17 decided without, and its setup figures read 95 ps better than the final stage's on the crossbar inputs.
set eco_annotate_corners 1

# Tree cells whose routed loads see more slew than this at SS, in ps, are enlarged one size. A cell's own slew is
# 1.37 times longer at SS than at TT, but a leaf's slew is mostly wire, which the corners share: at 75 ps the stage
# enlarged 7 cells and sign-off still read 69.6 ps at TT on 21 pins (run r37). The limit is therefore the TT one.
set eco_clock_slew_max 60

# Leaves still over this slew at SS, in ps, after the enlargement above, are split in two; a leaf's slew is mostly
# its wire (runs/r38_rebuild.rst).
set eco_clock_split_slew 55
