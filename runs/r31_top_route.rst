Top routing with partitions and banks on their track grids
==========================================================

Runs r30 and r31 built the top with ``make build/thames_fhm/routed.odb`` (8 threads), on the partition views
of run r17 and the synthesized netlist of run r29: r30 from the floorplan, r31 from the clock tree.

Changes
-------

- The floorplan places the partitions on the 48 nm M5 grid (x from 13.584 um, pitch 68.688 um, channels of
  11.988 um) and the SRAM banks on multiples of 48 nm in x and y (first row at y = 127.968 um, second at
  170.976 um). The banks' M4 pins are centred 12 nm above a multiple of 48 nm from the macro's origin, as the
  M4 tracks are from the die's; at y = 128.0 um no pin held a track. The move of the partitions at the routing
  stage is now a no-op.
- A chain of two BUFx24 after the core_clk trunk's hub holds the four partition pins back by 44 ps. A trial on
  the r29 tree took the pins from 197.7 to 242.0 ps, so that the partitions' registers (pin plus 155 to 211 ps
  inside) centre on the top registers' median of 426 ps.
- (r31) Leaves and branches of the top's own tree group loads of one region only (the band above the partition row,
  the west and east margins and the south strip), and a tree buffer whose loads lie in more than one region
  stands in the band above the row. The top has no horizontal routing layer over a partition.
- (r31) The routing stage saves its repaired database (grouted.odb) before fill and detailed routing.

Run r30: the clustering of run r29
----------------------------------

With only the first two changes, the clock-tree stage ended at +11.6 ps setup (SS) and +13.5 ps hold (FF), with
2,591 hold buffers against 4,221 in run r29. On the global routes setup fell to -249.3 ps (TNS -73,529 ps) and
hold to -164.8 ps. The launch registers of the worst paths were clocked at 716 ps and their capture registers at
373 ps. A separate global route of the same database showed the cause on the clock path::

   clkbuf_core_clk_5_0/Y   (76.7, 82.9)   ^  35.8   323.0
   clkbuf_core_clk_4_0/A   (9.8, 62.6)    ^  97.1   420.2   slew 292.9
   clkbuf_core_clk_4_0/Y                  ^  49.6   469.8
   clkbuf_core_clk_3_6/A   (78.3, 125.6)  ^ 107.1   576.8   slew 322.8

The stage-5 buffer stood in the channel between partitions 0 and 1 and the stage-4 buffer in the west margin;
the latter drove one branch above the partition row and two below it. The top's horizontal layers (M4, M6) are
blocked over the partitions, so these wires go round the row. Repair on the global routes then stopped in its
first setup iteration on an error of the router's incremental mode::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (418, 263) usage=65535 limit=3400

In run r31 the routing stage catches an error in that repair, says so in its log and routes every net again.

Run r31: the tree by region
---------------------------

======================== ========== ========== ========= ======== ============ ========
Stage (SS setup, FF      Setup WNS  Setup TNS  Hold WNS  Cells    Utilization  Overflow
hold)                    (ps)       (ps)       (ps)
======================== ========== ========== ========= ======== ============ ========
global placement (r30)   -111.8     -920.0     -11.0     97,237   49.3%
placement (r30)          -8.8       -8.8       -11.1     97,241   49.3%
clock tree               +5.3       0          +12.1     102,005  51.2%
global route             -118.3     -32,051.2  -139.6    102,005  51.2%        0
repair on global routes  -77.6      -3,506.3   -64.1     105,538  52.0%
======================== ========== ========== ========= ======== ============ ========

On placement estimates after the tree, the partition pins take core_clk at 241.8 to 242.1 ps, so that the
partitions' registers lie at about 397 to 453 ps, within the top registers' 363.8 to 480.6 ps (median 406.4 ps;
a separate timing session on the clock-tree database). Hold repair after the tree needed 4 delay cells, against
4,221 in run r29. The stage's own latency report reads 305.5 to 485.8 ps with the early and late derates, both
ends top registers: 180.3 ps across the hierarchy against 100 ps, and up to 136 ps past the 350 ps budget.

Global routing ended with no overflow at 24.3% of the tracks. On its routes the top registers are clocked at
382 to 647 ps (median 442 ps, 90% below 501 ps; a separate global route of the same clock-tree database with
the same settings). The late tail hangs on branches of the upper stages whose loads lie in different regions,
e.g. a stage-4 buffer above the row driving a branch in the east margin and two in the south strip::

   clkbuf_core_clk_4_4/Y   (231.3, 121.0)  ^  32.2   288.3
   clkbuf_core_clk_3_23/A  (281.7, 46.2)   ^ 204.4   492.7   slew 616.0

The global route of that net holds 171 um on M3 and 47 um on M2, though clock nets are given M4 to M7. Repair on
the global routes brought setup to +10.1 ps before hold repair; hold repair (8 delay cells, 136 resized) and the
final reroute left -77.6 ps setup and -64.1 ps hold. The worst setup paths run between top registers whose
clocks differ by up to 164 ps (bank_odd[115]_reg at 503.8 ps into u_ul_combiner.a_value[246]_reg at 340.0 ps).
The upper stages want repeaters placed along the row's edge for their long branches, or the lower regions a
trunk of their own like the partitions'.

Detailed routing
----------------

Detailed routing started on the repaired database with fill, at 8 threads and about 20 GB. Pin access found
every macro pin on the grid, with no DRT-0073 or DRT-0255 error this time. The passes converge slowly:

===== ========== ========== ================================================================
Pass  Minutes    Violations Largest classes
===== ========== ========== ================================================================
0     30         89,123     eolKeepOut 21,281 on M2; shorts 10,376 on M2 and 5,133 on M3
1     26         28,664     eolKeepOut 6,187 on M2 and 3,173 on M4; shorts 2,413 on M2
2     25         26,128     eolKeepOut 5,597 on M2 and 3,061 on M4; shorts 2,174 on M2
===== ========== ========== ================================================================

The fourth pass had reached 30% (21,995) when the run was stopped to end this pass, so the top has no routed
database. The partition, for comparison, went from 7,573 to 915 violations in its second pass. Global routing
reached no overflow only with no capacity reserve on any layer, and the detailed router cannot use every track
that the global router counts; the picture of the repaired database (runs/thames_fhm_grouted.png) shows the
logic packed into the 9 um band between the partition row and the banks and into the columns beside the banks.
A next run needs room there (a reserve of routing capacity that still routes without overflow), together with
the upper stages of the clock tree.
