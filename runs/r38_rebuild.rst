Run r38: partition from its ECO, top from its floorplan
========================================================

Run r38 carries the changes that landed after run r37's top placement: the shift stage's delay cells in front of
held scan inputs, the partition ECO's scan-input delay cells at their loads and its tree-cell enlargement above
60 ps of routed slew at SS, and placement halos round the top's SRAMs (2 um) and partitions (1 um). It also
carries a new power grid at the top (below), after a drc run of the top found two rule classes beyond the stock
ones. The partition ran from its ECO stage, the top from its floorplan, on 8 threads for the partition and 12 for
the top.

Partition
---------

The ECO enlarged 19 tree cells, put 28 cells in front of named pins and ports (the scan-input delay cells now at
their loads) and 109 hold cells, and routed them to 0 violations. Final figures at the flow's own report: setup
+3.7 ps, hold +9.5 ps (run r37: +15.1 and +9.2), 22,142 cells.

The whole ``signoff run signoff/ru_port.toml --record -j 3`` (29 minutes, runs/r38_partition_signoff_excerpt.txt)
passed 25 checks, drc (1,381 s, 36 of 72 windows) and lvs among them. ``electrical`` passed its items: the 2 pins
over the slew limit in run r37 (355.7 ps at the first register of scan chain 1, behind a delay cell beside the
port) are gone, and the check failed only on its pending row, which goes. ``clocks`` stays open: clock pin slew at
TT is 70.5 ps on 15 of 5,553 pins (run r37: 69.6 ps on 21).

The pins over the limit lie on the leaves of FIFO rows behind their clock gates: u_rx_fifo.entry[6][*] and
entry[0][*] on leaves of 22 registers over 18.4 x 24.6 um driven by a BUFx10, and u_tx_fifo.entry_block*[11][*] on
leaves of 27 to 28 registers over up to 28.6 x 24.3 um. The tree script builds every leaf from a BUFx16f; the
clock-tree stage's balancing makes early subtrees smaller while their slew on placement estimates stays within
50 ps at SS, which left these leaves at BUFx8 to BUFx10 after the tree, and the ECO enlarged them one size. At
sign-off the worst pin reads 75.1 ps at SS and 70.5 ps at TT.

Top drc on run r36's layout
---------------------------

The corrected stream (runs/gds_stream_study.rst) had not yet been judged at the top. Run r36's final database,
streamed again with it, was given to ``signoff run signoff/thames_fhm.toml --only drc``. The deck ran on 151 of
the die's 754 windows in 723 s, beside the partition's ECO on 8 threads, so not alone on the machine
(runs/r36_top_drc_excerpt.txt). 99,479 markers lie in 21 rules that stock blocks also break. Two rules fail:

M7.W.2 (largest M7 width 640 nm), 21 markers. Each is an M7 plate of 55.6 um by 0.13 to 0.27 um over a partition:
the partition's M6 straps and the top's M8 straps run on top of each other, and the stacked vias between them,
made by one ``add_pdn_connect`` over the whole overlap, put an M7 plate under the full length. The same plates
crossed every free M7 band over the partition row, which is why the hand-off LEF of run r36 left only 340 of
4,531 M7 tracks free over the core's height.

M4.S.2 (M4 spacing 40 nm), 264 marker edges. Every one is an edge of an SRAM's own M4 pin or supply rectangle: the
kit's fakeram_256x128 and fakeram_256x64 LEF views draw their VDD and VSS rectangles from x = 0.048 um and their
signal pins from x = 0 to 0.024 um, 24 nm apart. The stream draws the abstracts' pins, as sign-off wants a kit
macro's pins compared, so the markers come with the SRAMs whatever the top's routing does. The project's
flow/scripts/sram_pin_markers.py places each marker against the kit's LEF views and the final DEF: on run r36 it
found 264 of 264 marker edges on the pin and supply rectangles of 11 SRAM instances (132 signal, 132 supply), and
it failed on the same list with one marker added at (100.000, 100.000), and on the M7.W.2 markers, which it does
not explain. The item stands in signoff/pending with a 'tool:' reason, and ``make project-checks`` runs the script
on the top's drc markers.

Power grid at the top
---------------------

Each partition now joins the top's M8 through M7 straps of its own: a VDD and a VSS strap of 0.544 um, 0.544 um
apart, centred between two free M7 bands (every 6.144 um), with M6-M7 and M7-M8 vias at a cut pitch of 0.078 um.
The top's own M5 straps, whose M5-M8 via stacks also reached into the bands every 5.4 um, now come every 6.144 um,
5.304 um past each band's start, which keeps them at least 0.396 um from any SRAM pin edge or partition edge (at
2.876 um past the band start, one strap fell on an SRAM's pin edge and pdngen dropped 110 of its M4-M5 vias). The
shared power grid script is unchanged, so the partition's stages keep their inputs: the top's floorplan defines
the partitions' grids in the single pdngen call, since a grid defined before the shared script's voltage domain is
dropped, and a second pdngen over the built grid had not ended after 15 minutes.

On the top's floorplan, counted over every M7 shape of the supply nets: none is wider than 0.64 um (before: 336)
and none reaches into a free band (before: 2,658); both nets are connected (PSM-0040).

Partition clock pin slew: three attempts and the fix
----------------------------------------------------

The enlargement rule was tried three ways, each on the routed partition, each read by sign-off's ``clocks`` check:

================================================== ====================== =====================================
ECO rule                                           Worst pin at TT        Pins over 60 ps
================================================== ====================== =====================================
one size up above 75 ps at SS (run r37)            69.6 ps                21
one size up above 60 ps at SS (run r38)            70.5 ps                15
as many sizes as the slew asks, above 60 ps        68.1 ps                20
(trial on run r38's routed partition)
leaves above 55 ps split in two (trial on run      47.0 ps                0
r38's routed partition)
================================================== ====================== =====================================

A larger driver hardly moves the figure, since most of a long leaf's slew is its wire. The split gives a leaf a
second buffer of the same size on the same net, which takes the registers beyond the median along the leaf's
longer side, placed at their centre. On run r38's routed partition the ECO split 16 leaves, added 145 hold cells
(109 before) and routed to 0 violations; ``signoff run --only clocks,electrical,slack`` then passed every item
of the three checks (setup +12.4 ps, hold +7.9 ps, clock pin slew at TT 47.0 ps at u_rx_fifo.entry[5][24]_reg),
and failed only on the pending rows that the change makes stale. The trials ran on 3 threads in a scratch build
beside the top's run. The split lands in the ECO for the next rebuild: the top of run r38 was built on the views
of the partition without it, and a new partition changes the views that the top's floorplan reads.

Top, stage by stage
-------------------

The top ran from its floorplan on 12 threads. A first start of the same run on 8 threads, without the new power
grid, was stopped at its shift stage; its placement and clock-tree figures (placement +16.5 ps, clock trees +9.4
ps setup and +12.0 ps hold) agree with the run below, since the grid change moves no cell before the clock tree.

=========== ============= ============= ============ ========== =================================================
Stage       Setup WNS     Setup TNS     Hold WNS     Cells      Note
=========== ============= ============= ============ ========== =================================================
gplace      -6.5 ps       -10.0 ps      -9.8 ps      95,043     halos in (run r37: -88.9 ps)
place       +16.5 ps      0             -9.8 ps      95,044     run r37: +13.4 ps
cts         +11.6 ps      0             +12.0 ps     102,130    run r37: +12.7 / +11.5 ps
shift       (func held)                 +12.7 ps     117,172    15,002 hold cells at 20 ps, then 40 delay cells
                                                                in front of held scan inputs (run r37: -26.0 ps)
groute      -158.7 ps     -6,101.6 ps   -10.2 ps     117,172    0 overflow, 23.48% of tracks, M7 1.74%
grepair     -6.3 ps       -9.1 ps       +13.8 ps     117,632    run r37: -7.3 / -25.6 ps, +15.0 ps
=========== ============= ============= ============ ========== =================================================

Clock trees on the clock-tree database (flow/scripts/clock_stage.tcl, SS with the late derate, placement
parasitics), against run r37's:

================================ ============================ ============================
Sinks                            run r38                      run r37
================================ ============================ ============================
core_clk, top registers          289.7 to 357.6 ps            297.1 to 367.4 ps
core_clk, SRAMs                  306.0 to 344.0 ps            up to 354.1 ps
core_clk, partition pins         167.9 to 168.2 ps            168.1 ps
scan_clk, top registers          281.7 to 349.6 ps            289.1 to 359.4 ps
scan_clk, SRAMs                  298.0 to 336.0 ps
scan_clk, partition pins         166.2 to 166.6 ps            166.5 ps
ru_tx_clk, partition pins        82.3 to 82.7 ps
apb_clk, registers               102.9 to 109.0 ps
clock pin slew at SS             49.4 ps at most              50.7 ps at most
================================ ============================ ============================

The latest core_clk register still misses 350 ps, by 7.6 ps. scan_clk now meets 350 ps at every top register;
the partitions' own scan paths (170 to 247 ps from their views) still put their registers over it.

The detailed route started at 14:37. Its violations fell from 19,874 after the first pass to 754 after the
eleventh, 500 after the twelfth (run r37 stood at 249 after its twelfth), 149 after the sixteenth and 51 after the
twentieth, each late pass taking five to ten minutes, and then stayed at 23 from the thirtieth pass on (17:40) to
the thirty-sixth (17:55). Its database is not saved until the route ends (64 passes at most), so the stage's
violations by place, the extraction and everything after it are not read in this record. The delay cells of the shift stage (15,002 here, 1,131 at 15 ps of margin in run r36, whose detailed
route took 88 minutes) are the main difference in cell count from run r36, and they gather at the scan inputs.

Shift-stage margin
------------------

On run r38's clock-tree database, the shift stage was run again in a scratch build on 3 threads with a hold
margin of 15 ps: 257 endpoints lay under the margin, the repair inserted 374 cells, no scan input was left for the
extra delay cells, and hold at FF stood at +14.9 ps at the stage (102,504 cells). At 20 ps the same stage found
15,790 endpoints, inserted 15,002 cells and 40 more in front of held scan inputs, and left +12.7 ps. The margin of
20 ps had been chosen after run r36 lost 24 ps of shift-mode hold from the shift stage to its final layout, on a
path from a partition whose scan_clk pin the old trunk reached 250 ps before the top's registers; from run r37 the
trunk reaches the four partition pins at 166.2 to 166.6 ps, and the partitions' registers (170 to 247 ps further
by their views) then stand at about 336 to 413 ps against the top's 281.7 to 349.6 ps. The flow goes back to 15 ps for the next rebuild. Whether 15 ps covers the loss
from the shift stage to the final layout is read from this run's final database, where the margin was 20 ps.
