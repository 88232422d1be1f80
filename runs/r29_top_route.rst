Top placement, clock tree and routing on the partition's final views
====================================================================

Run r29 built the top with ``make thames_fhm-route THREADS=8`` from synthesis, on the partition views written
from the partition's final database (run r17). It follows the congestion map of run r27.

Changes
-------

- The partition's abstract holds its own shapes (``write_abstract_lef`` without ``-bloat_occupied_layers``),
  and the top's floorplan blocks the partition's interior on M1 to M6 itself, leaving 1.2 um along the pin
  edges. Before, every gcell over a partition had no horizontal track, the pin rows included.
- Soft placement blockages keep logic out of the three channels between the partitions. In a global route of
  the r26 placement with the new abstract, 4,979 of 5,624 overflows still lay over the partitions, on nets that
  crossed a whole partition (99 gcells) from one channel to the next. Hard blockages left 11 repeaters on
  nets along the channels with no legal place (DPL-0036), so the blockages are soft.
- The copies of a split clock gate share its enable. Each group of up to eight copies within 40 um now gets an
  enable buffer (8 nets, 88 buffers). In run r28 one enable net loaded 82 copies, the gating checks missed by
  860 ps and setup repair did not finish. A trial on the r26 placement then left nine endpoints after setup
  repair, at most 63 ps short.
- The top routes with no capacity reserve and lets the detailed router take any overflow that 20 rounds of
  global routing leave.
- Before routing, the partitions move by 6 to 42 nm onto the 48 nm M5 track grid (channels of 11.988 um).
  The first routing attempt stopped at pin access::

     [ERROR DRT-0073] No access point for u_port0/ru_rx_block[0] (ru_port).

  The partition's pins sit on its own M5 tracks, which missed the top's grid. Removing the partition's
  obstructions within 1 um of its edges did not help, and the move did: pin access then passed all 7,947
  macro pins. The floorplan itself still places the partitions off the grid.

Results
-------

======================== ========== ========== ========= ======== ============ ========
Stage (SS setup, FF      Setup WNS  Setup TNS  Hold WNS  Cells    Utilization  Overflow
hold)                    (ps)       (ps)       (ps)
======================== ========== ========== ========= ======== ============ ========
global placement         -103.9     -1,245.8   -11.2     97,143   49.3%
placement                +10.5      0          -11.2     97,144   49.3%
clock tree               -90.7      -339.9     +12.3     102,547  51.2%
global route             -173.6     -33,322.1  -111.5    102,547  51.2%        0
repair on global routes  -244.6     -13,564.1  +1.5      106,361  52.1%
======================== ========== ========== ========= ======== ============ ========

Global routing ended with no overflow at 24.4% of the tracks in use, against 18,446 overflows in run r27.

The clock-tree stage reports core_clk at the four partition pins at 174 to 177 ps, at the earliest partition
register at 329 ps (pin plus the view's internal latency) and at the latest top register at 494 ps. That is
165 ps across the hierarchy against 100 ps, and up to 144 ps past the top registers' 350 ps budget. ru_tx_clk
reaches the partition pins at 72.0 to 82.6 ps and their registers at 188 to 233 ps (45.1 ps of skew, within
80 ps). The setup misses after the tree are all DU inputs (``du_dl_tdata`` into ``in_data``). Hold repair put
up to nine delay cells on each of them, because the input's hold reference, a register at the mean clock
arrival, is clocked about 80 ps before the input registers at FF, and each cell is twice as slow at SS.

Repair on the global routes brought setup to +10.3 ps, and hold repair then took 45 minutes and 409 delay cells
to lift hold from -111.5 ps to +1.5 ps, which left setup at -244.6 ps. The worst paths run from the partitions'
outputs into the alignment FIFO registers, which the tree clocks up to 180 ps after the partition pins::

   u_port3/ul_kind[0] (ru_port)                       346.7  423.1   650.6
   hold20694/Y (HB1xp67_ASAP7_75t_R)                  203.1  166.6   817.2
   ...eight more delay cells, a buffer and three gates...
   u_ul_align.g_port[3].u_store.fifo_data[191]_reg/D                 1585.2
   clock network delay at the capture register                406.7
                                                      slack       -244.6

The partition's output leaves its pin with 347 ps of slew into a delay cell, so the hold cells cost about 90 ps
each at SS. The same spread of core_clk across the hierarchy (finding 13) that makes these paths need hold cells
is the cause to remove, together with a buffer at each partition output.

Detailed routing
----------------

Detailed routing started on 106,361 cells with fill and reached 20% of its first pass in 6 minutes, then stayed
there for over 30 minutes more, and this pass ends before the first pass does. The router also
reported 23 nets that the maze router could not connect, all on SRAM pins (11 on the first downlink bank, 10 on
the port 0 alignment banks)::

   [ERROR DRT-0255] Maze Route cannot find path of net u_ul_align.g_port\[0\].u_store.even_rdata\[3\] ...

The banks stand at y = 128.0 um, which puts their M4 pins 16 nm off the top's 48 nm M4 track grid, the fault
that stopped pin access on the partitions. That cause is likely but not yet checked. The top therefore has no
routed database, GDS or sign-off run from this pass.
