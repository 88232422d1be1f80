Thames-FHM integration
======================

Thames-FHM is handed to the chip as one hard macro, ``thames_fhm``, which holds four copies of the partition
``ru_port`` and twelve SRAM macros. The chip places it, feeds its supplies at bumps above it, routes over it on the
free part of M7 and on M8 and M9, and times it through its Liberty view or through its netlist and parasitics.
This document gives what the chip needs for each of these. Figures come from the final databases of run r41 and
the views that its ``make handoff`` built from them, unless another run is named. The open items at the end are
those of run r46, whose layout holds the present RTL, and the other figures were not all measured again on it.
The targets that the figures are held to are the specification's, and the Thames-FHM plan derives the sizes
and budgets that are restated here.

Outline and pins
----------------

The macro is 289.98 um wide and 255.96 um high, with its origin at the lower left corner. Its LEF gives it no
symmetry, so it is placed in R0. Its 954 signal pins stand on the die
edge as shapes of 0.024 by 0.084 um, on M4 on the west edge and on M5 on the north and south edges. The east edge
has no pins. ``thames_fhm_pins.csv`` in the hand-off gives every pin's edge, layer and centre, read from the
database.

======== ===== ====== =============== ===================================================================
Edge     Layer Pins   Span (um)       Ports, in order along the edge
======== ===== ====== =============== ===================================================================
west     M4    35     116.70 to       ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_clk``,
                      119.96          ``scan_mode``, from the south (34 from run r37, without ``scan_clk``)
west     M4    89     120.06 to       ``apb_*``, ``apb_clk``, ``core_rst_n``, ``apb_presetn``
                      129.85
north    M5    296    40.57 to        DU streams from the west: for each byte k, the bits 8k to 8k+7 of
                      235.36          ``du_dl_tdata`` and ``du_ul_tdata`` alternating, then ``du_dl_tkeep[k]``
                                      and ``du_ul_tkeep[k]``; after byte 7 the handshake at 136.00 to 140.60
                                      (``du_dl_tvalid``, ``du_dl_tready``, ``du_dl_tlast``, ``du_dl_tuser``,
                                      ``du_ul_tvalid``, ``du_ul_tready``, ``du_ul_tlast``, ``du_ul_tuser``)
north    M5    2      169.10, 171.12  ``core_clk`` and ``scan_clk`` from run r37, straight above the core clock
                                      mux; the DU slots then run from 40.0 to 246.0 um with 10 um free
                                      round the clock pins (run r36: ``core_clk`` at 249.95 um)
south    M5    133    33.37 to 50.46  lane 0: ``ru_rx_block0``, ``ru_rx_clk0`` at 41.82, ``ru_tx_block0``
south    M5    133    102.11 to       lane 1: ``ru_rx_block1``, ``ru_rx_clk1`` at 110.56, ``ru_tx_block1``
                      119.20
south    M5    1      143.00          ``ru_tx_clk``
south    M5    133    170.75 to       lane 2: ``ru_rx_block2``, ``ru_rx_clk2`` at 179.20, ``ru_tx_block2``
                      187.84
south    M5    133    239.48 to       lane 3: ``ru_rx_block3``, ``ru_rx_clk3`` at 247.93, ``ru_tx_block3``
                      256.57
======== ===== ====== =============== ===================================================================

The DU pins keep a slot of 0.66 um each. The pin placer chose the order of the bits within each lane bus and
within the scan and APB groups, and the pin map gives it. Each lane's pins lie below its own partition, so the
lane nets run straight up from the SerDes at the chip's edge.

Routing over the core
---------------------

The core's M7 tracks lie at x = 0.016 + 0.064n um from its origin (4,531 tracks). The chip must place the macro
with these tracks on its own M7 grid.

M1 to M6 are taken over the whole die in the LEF, apart from a window of the layer's spacing around each pin. On
M7 the core keeps 47 bands of 33 tracks free for the chip, one every 6.144 um from x = 0.016 um, each 2.048 um
wide. The core's own routes and supply shapes stay out of them. The LEF takes the 63 tracks between two bands with
one obstruction, written with a design-rule width of 0.032 um, so that the chip's wire on a band's edge track keeps
only the minimum spacing to it. Between two bands the core places its own supply shapes on M7:

- over each partition, a VDD and a VSS strap of 0.544 um, 0.544 um apart, centred between two bands, which join the
  partition's M6 straps to the core's M8 straps;
- elsewhere, the via stacks from the top's M5 straps to M8, whose M5 straps come every 6.144 um, 5.304 um past a
  band's start, with a second pair in every other gap between the bands.

Read back from the LEF of run r41, 1,551 of the 4,531 tracks (34.2%) run free over the whole height of the core,
exactly the 47 bands, and 34.2% of all M7 track length is free. Routes that cross the core from south to north can
use any band, over the partitions too.

M8 and M9 carry only the core's supply straps, which the LEF gives as pins. The tracks between them are free. The
LEF holds no cut shapes, since the core's V7 and V8 cuts all lie under its M8 straps and M6 is taken whole.

Power
-----

The core has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its grid ends in straps on M8 and M9, which
the LEF gives as the shapes of the VDD and VSS pins.

===== ========== ======== ============================== =====================================================
Layer Direction  Width    Pitch per rail                 Remark
===== ========== ======== ============================== =====================================================
M5    vertical   0.12 um  6.144 um, and a second pair    the top's cells, clear of the M7 bands; the partitions
                          every 12.288 um                have their own
M7    vertical   0.544 um 6.144 um, over the partitions  joins a partition's M6 straps to the M8 straps
M8    horizontal 0.49 um  5.4 um, 47 straps per rail     over a partition too
M9    vertical   1.6 um   5.4 um, 53 straps per rail,    grid pins, fed at the bumps
                          1.0 um apart
===== ========== ======== ============================== =====================================================

The chip feeds the core at its bumps above the core, each bump a 16 um pad on the M9 straps below it. The core was
analyzed with each rail's bumps 50 um apart in both directions, VDD at (20 + 50i, 20 + 50j) um and VSS at
(45 + 50i, 45 + 50j) um from the macro's origin, which gives 30 VDD and 25 VSS bumps. Another bump map needs the
core's drop analyzed again.

The static IR-drop limit is 3% of the supply (18.9 mV) at every cell, counted from the bump. It is shared as 2%
(12.6 mV) at the top level and 1% (6.3 mV) inside a partition, since the two drops add. No part is left for the
chip: the chip must hold each bump at the full supply, and its own grid and package drop comes before the bump.

=============== ======== ================================================================
Level           Share    Measured
=============== ======== ================================================================
top             2%       1.505% (9.48 mV) on VSS and 1.192% (7.51 mV) on VDD at 97.87 mW,
                         SS, the bench's workload (run r41)
partition       1%       0.372% (2.34 mV) on VDD, 0.289% on VSS (run r41)
=============== ======== ================================================================

The top's worst VSS point lies at a core_clk buffer between the uplink SRAM columns (67.77, 183.06 um), and its
worst VDD point at an uplink SRAM. Run r39, with one M5 pair every 6.144 um, dropped 2.028% on VSS there; the second
M5 pair in every other gap between the M7 bands took it to 1.505% in run r41.

Clocks
------

All clocks are asynchronous to each other, so the chip need not balance one against another. Each enters the core at
one pin, and the core's own paths depend only on its internal trees.

============ ============ ========== ================================================================
Clock        Frequency    Pin edge   Source and use
============ ============ ========== ================================================================
core_clk     1.03125 GHz  north      fronthaul PLL; the top and every partition
ru_rx_clk0-3 390.625 MHz  south      lane N's recovered clock (the period is timed 100 ppm short);
             (±100 ppm)              partition N only
ru_tx_clk    390.625 MHz  south      transmit PLL; every partition
apb_clk      100 MHz      west       APB host; the top only
scan_clk     100 MHz      north      tester, shift mode only; every register (west edge up to run r36)
============ ============ ========== ================================================================

The insertion delay runs from the clock pin to the clock pins of the registers. The table gives, for each group of
sinks, the earliest and the latest sink's arrival of the rising edge, from the project's flat timing
(flow/scripts/flat_sta.tcl: the top's and the partition's final netlists with their parasitics, each partition as
its netlist, under the constraints' late derate of 5%). The slow corner is run r46's, the layout that is handed
over, as ``make project-checks`` groups its sinks (flow/scripts/clock_trees.py). The fast corner was read on run
r46 only for slack, so its column is run r41's, whose trees came from the same clock file; the top's registers and
SRAMs were read apart there, and the table gives the span of both. The typical corner was read on neither; its
figures lie between the two. Partition registers on the lane clocks are reached only through the partition's
clock pins.

============ ============================== ================ ================
Clock        Sinks                          Slow, run r46    Fast, run r41
                                            (ps)             (ps)
============ ============================== ================ ================
core_clk     top registers and SRAMs        282.5 to 381.1   200.4 to 263.0
core_clk     partition pins                 200.4 to 204.9   --
core_clk     partition registers            388.4 to 429.4   240.3 to 293.7
ru_rx_clkN   partition N registers          125.6 to 158.9   100.3 to 129.3
ru_tx_clk    partition registers            204.6 to 235.2   134.6 to 166.3
apb_clk      top registers                  105.4 to 110.1   65.5 to 71.8
scan_clk     top registers and SRAMs        276.2 to 374.8   189.7 to 252.2
scan_clk     partition pins                 198.4 to 200.4   --
scan_clk     partition registers            376.0 to 472.9   246.9 to 304.1
============ ============================== ================ ================

The core's Liberty views state this insertion in their clock tree path arcs. The timer's model ends a tree at a
partition's clock pin and leaves out the partition's own insertion (at the slow corner it gave ``core_clk`` a
latest insertion of 216.7 ps and the lane clocks about 0.1 ps), so the hand-off step writes the top's clock tree
paths again from the same session, to every sink of the top with each partition's own clock tree path added at
its clock pins. The check of ``make handoff`` compares these arcs with the level's netlist and parasitics
(Views).

The core's constraints carry the whole allowance for clock uncertainty on each clock (setup 30 ps on
``core_clk``, 75 ps on the port clocks, 300 ps on ``apb_clk`` and ``scan_clk``, and 8 ps hold on every clock).
The chip's jitter at the clock pins must stay within it. Skew that the chip adds between a core clock pin and its
own registers on the same clock reaches only the paths across the boundary, and there it is part of the outside
share of the port budgets below, which count from the mean arrival at the core's registers (given in the header of
each hand-off SDC). A chip that clocks its registers on a DU or APB port at that mean arrival adds no skew.

Resets
------

=========== ======================== ============================ ===========================================
Reset       Assertion                Minimum length               Clears
=========== ======================== ============================ ===========================================
core_rst_n  low, asynchronous        64 core_clk cycles           the top's core_clk logic and counters; holds
                                                                  every port in reset
apb_presetn low, asynchronous        3 apb_clk cycles             the APB slave and the core side of the APB
                                                                  handshake
=========== ======================== ============================ ===========================================

Both resets are released through two-stage synchronizers inside the core, so the chip may release them at any
time. The clock of each must run for the whole minimum length. Either may be asserted alone, in any order and at
any time, and the APB handshake survives a reset of either side (the Thames-FHM interface, APB handshake across
clocks). At power-up the chip holds both resets asserted until the clocks run and then keeps each for its minimum
length. Each port's own reset, ``port_rst``, is made inside the core and needs nothing from the chip. The reset
synchronizers stay off the scan chains and are held inactive in shift mode.

Port timing budgets
-------------------

Each budget is the part of the clock period that lies outside the core, counted from the mean arrival of the clock
at the core's registers. Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

=============================== ========== =============== ==================================================
Ports                           Clock      Outside, in     Assumed outside
                                           and out
=============================== ========== =============== ==================================================
``du_dl_*``, ``du_ul_*``        core_clk   390 ps          the DU MAC abuts the core's north edge
``ru_rx_blockN``                ru_rx_clkN 1,280 ps        the SerDes at the chip's edge, below each lane;
                                                           the clock reaches no top register, so the budget
                                                           counts from the clock pin
``ru_tx_blockN``                ru_tx_clk  1,280 ps        as for ``ru_rx_blockN``
``apb_*``                       apb_clk    4 ns            the APB host
``core_rst_n``, ``apb_presetn`` none       0.8 ns spread   asynchronous assertion; the bound holds from the
                                                           pin to every reset synchronizer, with no hold check
=============================== ========== =============== ==================================================

In shift mode every input and output is timed against ``scan_clk`` with 4 ns outside, in and out. The scan outputs
are not timed in functional mode, where they show only the last register of their chain.

Scan
----

The core has 16 chains of the kit's SDFH flops, which have only an inverted output, so some chains invert. Each
chain stays in one clock domain and starts and ends at the core's pins. Shift mode sets ``scan_mode`` = 1 and
``scan_en`` = 1 and clocks every register from ``scan_clk`` through the clock mux at the root of its domain;
``scan_mode`` is static and ``scan_en`` is timed against ``scan_clk``. Functional mode holds ``scan_mode`` and
``scan_en`` at 0 and the scan inputs still.

============ ============== =========== ========= =========
Chain (bit)  Level          Domain      Flops     Inverting
============ ============== =========== ========= =========
0            top            core_clk    7,801     yes
1, 2         top            core_clk    7,802     no
3            top            apb_clk     92        no
4, 7, 10, 13 u_port0 to 3   core_clk    4,660     no
5, 8, 11, 14 u_port0 to 3   ru_rx_clk   626       no
6, 9, 12, 15 u_port0 to 3   ru_tx_clk   263       yes
============ ============== =========== ========= =========

The lengths and inversions are those that the project's scan shift simulation traced through the final netlists
of run r41 (45,693 flops, 0 mismatches in the shift simulation). Loading the longest chain takes 7,802 cycles,
78.0 us at 100 MHz.

SRAM timing views
-----------------

The kit's SRAM views exist at the typical corner only, with a flat access time of 218 ps. The core is signed off
with them at every corner and with 10% of derate on their delays. The core's Liberty views are written with derates
set aside, so the SRAMs inside them count at their typical timing at the slow and fast corners too. Every figure in
this document that rests on an SRAM path or an SRAM clock pin (the memory rows of the insertion table) is therefore
an estimate.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/LEVEL`` from the level's final database, and
``make signoff`` builds them too. They depend on the final databases through content hashes, so a new layout makes
new views. A level's folder holds:

=============================== ================================================ ================ ==============
File                            Content                                          thames_fhm       ru_port
=============================== ================================================ ================ ==============
LEVEL.gds                       layout, a copy of the final stage's GDS          206.4 MB         31.4 MB
LEVEL.lef                       abstract: outline, pins, obstructions, supplies  0.21 MB          1.18 MB
LEVEL_CORNER.lib                timing model of each corner (slow, typical,      1.1 MB each      0.68 MB each
                                fast)
LEVEL_CORNER_early.lib          early view of each corner, for min analysis      1.1 MB each      0.68 MB each
LEVEL.v, LEVEL_pg.v             netlist, without and with supply connections     13.7, 17.6 MB    2.8, 3.6 MB
LEVEL.spef, LEVEL_CORNER.spef   parasitics, one extraction linked to each corner 225.4 MB         37.5 MB
LEVEL_func.sdc, LEVEL_shift.sdc constraints of each mode                         0.34, 0.41 MB    0.19, 0.21 MB
thames_fhm_pins.csv             pin map: edge, layer and centre of every pin     44 kB
=============================== ================================================ ================ ==============

The sizes are those of run r41 (MB of 10^6 bytes).

The partition's LEF and Liberty are its own views, which the top was built with. Its LEF gives its shapes as they
are, so that the top reaches its pins. The top's LEF is written from its database for the chip as this document
describes. The Liberty of each corner is written in a session of that corner alone, without input drivers, with
the test controls free, so that it carries the checks of both modes, and with derates and port loads set aside.

The timer builds every clock-to-output arc of the model from the latest arrival alone, so the model is
optimistic for hold at the chip's registers behind the core's outputs. Each corner therefore has an early view,
``LEVEL_CORNER_early.lib``, with the same cell, pins and checks, whose clock-to-output delay tables are moved by
the earliest less the latest arrival of their output edge and clock edge, measured in the session that writes the
model and at the model's own reference. The chip reads it for min analysis beside the view for max analysis, for
example ``read_liberty -max thames_fhm_slow.lib`` and ``read_liberty -min thames_fhm_slow_early.lib`` in OpenSTA,
or as the early library set. The partition's early views are written in the hand-off step from its final
database, and the top reads them for min analysis, so that an output behind a partition also gets its earliest
arrival. The kit has one set of extraction rules, which sign-off also reads at every corner, so
the parasitics of every corner are the final stage's one extraction. The SDC of each mode holds the constraints
with which the level was signed off, with clocks propagated and each port budget referred to the register nearest
the mean arrival, read with the level's netlist and parasitics.

``make handoff`` ends with a check of the views against each other: the same pins and directions in the LEF, every
Liberty and the netlist; the LEF's outline against the database and the GDS; the free M7 tracks of the LEF read
back; every Liberty corner linked under a netlist that instantiates it; and each Liberty's input-to-register,
register-to-output and clock insertion figures against the level's netlist and parasitics, within 5 ps. The early
views are checked the same way: the same pins, the same tables as the view but for the clock-to-output delays,
and the earliest register-to-output figures with the early view read for min analysis. The netlist session of the
top reads the partition's early views for min analysis as well.

Open items
----------

The hand-off views of run r46 hold the RTL with every mend at the ports. The partition is signed off (SIGNOFF PASS
in run r46); the top is not, and each item below stands in signoff/pending with its cause. Every check of both
levels' views passes (82 of 82), flat timing passes in both modes (shift-mode hold +4.8 ps at the fast corner), and
no partition input pin is over 320 ps (275.6 ps at most).

- Clock insertion (table under Clocks): ``core_clk`` reaches the top's registers and SRAMs over 350 ps and spans
  146.9 ps across the hierarchy against 100 ps; ``scan_clk`` reaches every register over 350 ps and the partition
  pins later than about 150 ps. The top's clock file at the head builds other trees than these
  views', which run r47 routed but did not take to a final layout or views (runs/r47_clock_trees.rst).
- DRC: M4.S.2 on 260 edges of the kit's SRAM abstracts, whose LEF draws supply rectangles 24 nm from the signal
  pins; every other rule passes beyond the stock classes.
