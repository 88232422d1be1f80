Run r39: partition from its ECO, top from its floorplan
========================================================

Run r39 carries the two changes that landed after run r38: the partition ECO splits clock leaves that still see
more than 55 ps of routed slew at SS, and the top's shift stage repairs shift-mode hold with a margin of 15 ps
(20 ps in run r38). The partition ran from its ECO stage on 8 threads; since its views changed, the top ran from
its floorplan on 12 threads. Both ran on the flow of commit eab72d9, in one make call a level.

Partition
---------

The ECO enlarged 19 tree cells one size, split 16 clock leaves in two, put 28 cells in front of named pins and
ports and 145 hold cells at 142 endpoints, and routed them to 0 violations. Final figures at the flow's own
report: setup +9.6 ps, hold +7.9 ps, 22,194 cells (run r38: +3.7 and +9.5 ps, 22,142 cells).

A first whole ``signoff run signoff/ru_port.toml -j3 --record`` (19:00 to 19:36) failed only on the pending row
of ``clocks``, since nothing failed under it any more: clock pin slew at TT is 47.0 ps at
u_rx_fifo.entry[5][24]_reg/CLK, 0 of 5,553 pins over 60 ps (run r38: 70.5 ps on 15 pins). The row went, and the
same run again (19:41 to 20:13) gave SIGNOFF PASS: 27 checks pass, drc (1,693 s, 36 of 72 windows) and lvs
(87 s) among them; setup +12.4 ps at SS (recovery, port_rst), hold +7.9 ps, 3.871 mW at SS, IR drop 0.369%,
coverage 97.30 and 97.64%, mutants 93.3 and 80.0% (runs/r39_partition_signoff_excerpt.txt, runs/signoff.csv).

Top, stage by stage
-------------------

=========== ============= ============= ============ ========== =================================================
Stage       Setup WNS     Setup TNS     Hold WNS     Cells      Note
=========== ============= ============= ============ ========== =================================================
gplace      -14.2 ps      -86.5 ps      -9.8 ps      95,046     run r38: -6.5 ps
place       +8.8 ps       0             -9.8 ps      95,047     run r38: +16.5 ps
cts         +15.5 ps      0             +12.2 ps     102,198    run r38: +11.6 / +12.0 ps
shift       (func held)                 +8.2 ps      102,653    455 hold cells at 15 ps (run r38: 15,002 at 20 ps)
groute      -45.8 ps      -1,370.1 ps   -25.9 ps     102,653    0 overflow, 22.60% of tracks, M7 1.73%
grepair     +14.6 ps      0             +9.7 ps      103,193    run r38: -6.3 / -9.1 ps, +13.8 ps
=========== ============= ============= ============ ========== =================================================

The shift stage found 310 endpoints under its margin (-38.2 ps before, at u_apb_core_reset_sync's removal check
against a reset port), inserted 455 delay cells and ended its repair at +15.0 ps; after legalisation the stage
reads +8.2 ps at u_ul_align.g_port[1].u_store.fifo_data[3]_reg, an endpoint whose functional setup is tight, so
that the stage holds the nets into it. No scan input was left for the delay cells in front of held scan inputs.

Clock trees on the clock-tree database (flow/scripts/clock_stage.tcl, SS with the late derate, placement
parasitics), against run r38's:

================================ ============================ ============================
Sinks                            run r39                      run r38
================================ ============================ ============================
core_clk, top registers          295.6 to 364.6 ps            289.7 to 357.6 ps
core_clk, SRAMs                  317.5 to 340.5 ps            306.0 to 344.0 ps
core_clk, partition pins         167.9 to 168.2 ps            167.9 to 168.2 ps
scan_clk, top registers          287.8 to 356.7 ps            281.7 to 349.6 ps
scan_clk, SRAMs                  309.6 to 332.6 ps            298.0 to 336.0 ps
scan_clk, partition pins         166.3 to 166.6 ps            166.2 to 166.6 ps
ru_tx_clk, partition pins        82.5 to 82.8 ps              82.3 to 82.7 ps
apb_clk, registers               102.9 to 108.8 ps            102.9 to 109.0 ps
clock pin slew at SS             49.0 ps at most              49.4 ps at most
================================ ============================ ============================

The same tree script on a placement that differs only by the partition's views gave the latest core_clk register
7 ps later than in run r38, at bank_even[74]_reg; the earliest is u_dl_reader1.stamp_page[5]_reg.

The detailed route started at 20:08 and ended at 22:29 with 0 violations after its iteration 27 (2 h 15 min of
routing on 12 threads, 12 h 8 min of processor time). By the router's own iteration numbers, violations stood at
60,947 after iteration 0 (run r38: 72,538), 13,841 after iteration 1 (run r38: 19,874), 92 after iteration 12
(run r38: 500), 18 after iteration 16 and 1 after iteration 22. Run r38, whose shift stage had put in 15,002 delay
cells against this run's 455, stood at 16 violations when it was stopped in its forty-first pass; the delay cells
are the largest difference between the two databases that were routed.

Top ECO and final layout
------------------------

On the extraction of the routed database, setup at SS stood at -55.4 ps and hold at FF at -4.3 ps (flow's own
report, func mode). The Vt swap moved 279 cells to SLVT in two rounds and took setup to +11.3 ps; hold stayed at
-4.3 ps, on five DU data inputs (du_dl_tdata to in_data) that repair on the global routes had left at +9.7 ps.
The final stage streamed the GDS (386 cells) at 22:42, with 103,193 cells placed.

Sign-off of the top
-------------------

``signoff run signoff/thames_fhm.toml -j10 --record`` ran from 22:46 to 23:28 beside the hand-off views and an ECO
trial (runs/r39_top_signoff_excerpt.txt). 21 checks pass, among them lvs (for the first time at the top: 7 of 8
items, the eighth its stale pending row), clocks (clock pin slew at TT 42.2 ps, port skew within its limits; only
its stale pending row failed), levels (the partition's run says PASS), routing, macros, power, gatesim, bench,
coverage and mutants. The verdict is SIGNOFF FAIL, on these items:

=================== ========================================================================================
Check               Result on run r39
=================== ========================================================================================
slack               hold/shift/FF -6.9 ps on 13 of 51,354 endpoints (u_apb_regs.hold_wdata[26]_reg to
                    capture_wdata[26]_reg); every func item passes (setup +11.3 ps at SS, hold +0.2 ps at FF)
drc                 M4.S.2 on 264 marker edges, the kit's SRAM abstracts only; M7.W.2 of run r36 is gone
electrical          data slew over 320 ps on 104 pins at SS, worst 389.5 ps at the driver of dl_data[95]
ir                  VSS 2.028% against 2%, at the clock buffer of an uplink SRAM (67.554, 180.36 um)
rtl                 3,412 registers and 80 SRAM inputs differ, all through 8 registers that synthesis left
                    without names
lvs, clocks, levels stale pending rows only, which go
=================== ========================================================================================

The shift-mode hold miss comes from the tree: the launching register of u_apb_regs takes scan_clk at 206.4 ps
and the capturing one at 265.1 ps at FF. The shift stage had left +8.2 ps at placement with its 15 ps margin, so
routing took about 15 ps there, which is the loss that run r36 also showed (24 ps).

Flat timing and clock trees
---------------------------

``make project-checks`` on the final views of both levels (flat timing with both netlists and their
parasitics):

====== ====== ============ ============ ========== =========== ======
Mode   Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS    Result
====== ====== ============ ============ ========== =========== ======
func   slow   -6.4 ps      -17.6 ps     +26.1 ps   0           miss
func   fast   +271.2 ps    0            -3.9 ps    -13.8 ps    miss
shift  slow   +4,773.9 ps  0            +26.1 ps   0           pass
shift  fast   +5,071.7 ps  0            -6.9 ps    -81.8 ps    miss
====== ====== ============ ============ ========== =========== ======

The func setup misses end at the Gray-code synchronisers of u_port1's receive FIFO, and the func hold misses at
u_port2's rewrite_data registers; sign-off, which times the partitions by their views, passes func.

The clock trees on the final layout at the slow corner (flow/scripts/clock_trees.py) read much later than on the
clock-tree database: core_clk reaches the top's registers and SRAMs at 292.9 to 414.6 ps (364.6 ps at most on
placement parasitics), the partitions' registers at 380.2 to 434.7 ps, and spans 141.8 ps across the hierarchy;
scan_clk reaches the partition pins at 165.1 to 169.6 ps and every register at up to 440.4 ps. The tree's cells
did not change after the clock-tree stage; the two figures differ in their parasitics (placement estimates
against the extracted final layout) and their scripts, and what each part contributes was not separated.

ECO trial: hold cells after the Vt swap
---------------------------------------

The top's ECO swaps Vt only, so it cannot add the hold cells that the five func endpoints above need. In a
scratch build on this run's routed database, the ECO stage was given a second session after the Vt swap, which
runs the library's incremental ECO with its setup repair left out: it found 31 endpoints under the 5 ps margin,
inserted 31 delay cells, and freed the wires of 11 nets cut inside their own pins. Its detailed route was stopped
by the kernel's out-of-memory killer at 14 GB, beside the top's sign-off run, and was started again on 4 threads
from the saved placement at 23:21; it stood at 485 violations after its first pass (00:05) when this record was
written, so the trial has no result yet. The change (flow/lib/eco.tcl, flow/lib/eco_incremental.tcl and the top's ECO
settings) stays out of the flow until a trial routes clean and sign-off reads its hold. It would not touch the
shift-mode misses, since the ECO times func mode only.

Hand-off views
--------------

``make handoff`` on run r39's final databases, with the early views of commit aa373d7, ran from 23:07 to 23:45
(check_views 1,102 s, 2.0 GB; runs/r39_handoff_check_excerpt.txt): 76 of 82 checks pass. The top's LEF leaves the
47 free M7 bands open over the core's whole height (1,551 of 4,531 tracks, 34.2%; run r36: 340), the GDS top cell
of each level spans its LEF outline, and every timing figure of the top's views agrees with its netlist within
0.6 ps, the clock tree paths with the partitions' insertion within 0.01 ps. The six misses are the partition's
register-to-output figures at link_up, 5.6 to 6.8 ps early in both the view and the early view, as on the trial
of the early views (runs/handoff_early_views.rst).
