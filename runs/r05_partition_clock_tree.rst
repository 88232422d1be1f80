Partition clock tree: hold repair
=================================

The clock-tree stage of the partition (``make ru_port-cts``) builds the trees with M5 wire estimates,
reads the constraints again so that the port budgets count from the built tree, and repairs setup, then hold
at FF.

Run r05
-------

Hold repair stopped the run::

   [INFO RSZ-0046] Found 4790 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4563 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Before repair 1,464 endpoints missed hold at FF (margin 0). By number, most were scan shift paths (a flop's QN
to its neighbour's SI on another clock leaf, -10 to -20 ps). By size, the lane inputs came first: ``ru_rx_block``
may change 50 ps before ``ru_rx_clk`` at the pin, and the receive registers are clocked about 250 ps after it
(-225 ps). The crossbar and settings inputs followed (-54 ps). A hold margin of 15 ps also drew in every shift
path with less than 15 ps to spare.

Run r06
-------

The margin was lowered to 8 ps, the repair allowed up to 40% more buffers, and the kit's delay cells (barred by
the platform's ``*xp*`` pattern) were released for hold repair. The run completed, but every one of its 4,502
hold buffers was HB4xp67 (134 ps each), utilization rose from 64.7% to 79.9%, and since the repair was allowed
to break setup, one landed on ``port_rst``::

   port_rst (in)                                      5.1  784.9
   hold4578/Y (HB4xp67_ASAP7_75t_R)                 134.2  919.1
   ...
   u_rx_parse.end_check_reg/D                             1216.6
   slack (VIOLATED)                                        -13.4

Worst setup slack was -207 ps, on paths from ``port_rst``.

The reset synchronizers of the lane domains were also fenced under the ``port_rst`` pin in this run. Their
asynchronous set is bounded to 800 ps from an input that arrives 450 ps into the cycle, and placed beside the
lane logic on the south edge they missed it by 72 ps after repair.

Fix
---

Only HB1xp67 is released for hold, and hold repair no longer may break setup.

Run r09
-------

With only HB1xp67 released and setup protected, the stage completed at -141.7 ps of setup slack and +5.6 ps of
hold, but with 6,406 hold buffers (utilization 77.7%). The worst setup paths are now the partition's inputs,
whose hold buffers ate the setup window::

   dl_data[25]      -141.7
   ru_rx_block[59]   -99.2
   port_rst          -57.5

The cause is the tree, not the repair: core_clk reaches the partition's registers 267 to 350 ps after its pin
(82 ps of skew; 104 ps at the second estimate) against a budget of 250 ps, and the shift paths join neighbours
on different leaves. Next steps, not yet run: a tree with tighter clusters and gated branches balanced, chains
reordered by clock leaf after the tree, and a hold window on the inputs written into the constraints (the
input minimum delays are 0 from the mean clock arrival, so the earliest registers see negative hold).

Global routing of this database (run r11, 15% capacity reserve) had no overflow, with 30% of the tracks in use
and 182,760 um of wire, and timed at -479.5 ps with global-route parasitics. At the stock 25% reserve (run r10)
it stopped with GRT-0116 and 38 overflows at the south pin edge. Detailed routing on 4 threads was stopped by
hand after about 25 minutes, 60% through its first pass with 5,369 violations open; no routed figure exists yet.
