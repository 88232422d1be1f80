Run r42: the top rebuilt with the strap fix, and the slew passes of its ECO
==========================================================================

Run r42 rebuilt the top from its floorplan with commit 9bb17ba (partition straps inside their partitions), on run
r41's synthesis and on a copy of run r41's partition views (the same files, byte for byte), in a worktree of its
own, at the Makefile's 12 threads. Its ECO stage read commits 3b86539 (delay cells at the load pin) and 9d2eeb5
(delay cells at the partition entries of flat hold misses). Two more ECO stages ran on its routed database:
r42b with slew buffers (commit 8a385a5) and r42c with a flavour swap for slew (commit 533bf40). The stages before
the ECO are the same for all three, since every stage hashes the content of its inputs.

Stages
------

Flow figures at SS for setup and FF for hold (ps), from each stage's report:

=========== ======= ========= ======= ========= ===========================================================
Stage       Setup   TNS       Hold    Cells     Note
=========== ======= ========= ======= ========= ===========================================================
place       +5.2    0.0       -9.8    94,760    as run r41
cts         +9.1    0.0       +12.9   101,423   as run r41
shift       --      0.0       +13.0   102,179   shift-mode hold after its repair
grepair     +7.4    0.0       +13.1   102,856   run r41: +7.6 ps
routed      -101.7  -1277.3   +4.2    102,856   0 violations, 09:53 to 11:48 on 12 threads
eco (Vt)    +14.8   0.0       +4.2    102,856   395 cells to SLVT in two rounds (375, 20)
=========== ======= ========= ======= ========= ===========================================================

ECO stages on the routed database:

====== ======================================== ======= ========= ===== ======= ========= ====================
Run    Slew pass                                Setup   TNS       Hold  Shift   Slew pins Incremental route
                                                                        hold    over 320
====== ======================================== ======= ========= ===== ======= ========= ====================
r42    none                                     +14.8   0.0       +5.4  +5.3    4         0 violations, 17 min
r42b   146 BUFx4f at the middle of each net     -298.9  -8,424.4  +5.4  +4.2    194       0 violations in 5
                                                                                          passes, 16 min
r42c   201 cells to SLVT, one cell resized      +14.8   0.0       +5.4  +5.3    0         0 violations in 17
                                                                                          passes, 27 min
====== ======================================== ======= ========= ===== ======= ========= ====================

In every run the functional pass found no flat hold entry and one endpoint under 5 ps, and the shift pass found
50 flat hold entries into the partitions and added 48 delay cells at their pins, and one at a top endpoint.
"Slew pins over 320" is the flow's own count at the ECO's report (``sta::max_slew_violation_count``).

The short
---------

``signoff run --only routing,lvs,electrical -j3`` on run r42's final database: routing passed 5 of 6 items and lvs
7 of 8, and each failed only on its pending row::

    FAIL  lvs          7 of 8 items passed, 391 s
            fail pending/shorts: nothing fails under the pending row thames_fhm:lvs:shorts: remove the row
    FAIL  routing      5 of 6 items passed, 1325 s
            fail pending/shorts: nothing fails under the pending row thames_fhm:routing:shorts: remove the row

The VDD-VSS short of run r41 is gone, and no other short or open came. The two rows were removed.

Flat hold at the partition entries
----------------------------------

Flat timing of run r42's final views (both netlists with their parasitics):

====== ======= ========== =========== =========================
Mode   Corner  Setup WNS  Hold WNS    Run r41
====== ======= ========== =========== =========================
func   slow    +14.8      +27.3       +7.7 setup
func   fast    +273.7     +5.4        +6.2 hold
shift  slow    +4823.2    +27.3
shift  fast    +5107.8    +4.9        -5.9 hold (TNS -56.4)
====== ======= ========== =========== =========================

The 48 delay cells at the partition entries (commit 9d2eeb5) closed the shift-mode miss that sign-off's
view-based timing could not see. The flat timing row was removed from signoff/pending.

Data slew
---------

Sign-off's electrical check on run r42 found 4 pins over 320 ps at SS in both modes: hold17938 (354.8 ps) and
hold17922 (348.4 ps), HB1xp67 cells of the shift stage that drive write-data pins of u_ul_align port 2's even bank
from 40 um away; _114027_ (342.3 ps), an AO221x2 that drives ``dl_keep[9]`` 126 um to u_port0; and _113940_
(325.5 ps), an AO221x1 on ``dl_data[12]`` to u_port0. The ECO's own delay cell, 385.1 ps in run r41, is no longer
among them (commit 3b86539).

A probe of the routed database with a design limit of 280 ps found what sign-off does not judge: the partition's
Liberty view gives its input pins no transition limit, and the kit's limit applies only to the kit's cells, so
the slew at a partition's input is checked by neither the route stage's repair nor sign-off. 65 partition input
pins lay over 320 ps, up to 839.6 ps at u_port3's ``scan_in[1]`` and 468.5 ps at u_port0's ``dl_keep[15]``, most
of them on the downlink bus to u_port0, the far partition.

Run r42b buffered every net with a pin over 280 ps and at most 4 loads (146 BUFx4f, each halfway between the
driver and its loads). On placement estimates it left no such net, and setup stayed +14.8 ps. The incremental
route ended with 0 violations, but it took the new nets up to five times their distance round the band between
the partitions and the banks:

=========================== ============================ ============================
Net                         Driver to buffer, routed     Buffer to load, routed
                            (Manhattan distance)         (Manhattan distance)
=========================== ============================ ============================
``dl_data[67]`` to u_port0  281 um (60.7 um)             164 um (57.6 um)
``dl_data[65]`` to u_port0  310 um (65.7 um)             154 um (65.8 um)
``dl_data[37]`` to u_port0  301 um (62.8 um)             184 um (61.9 um)
``dl_data[395]`` to u_port3 209 um (50.1 um)             50 um (49.0 um)
=========================== ============================ ============================

The routed lengths are summed over the wire's segments on r42b's ECO database, the distances taken between the
pins on run r42's routed database. The worst path after extraction ran through an
AO221x2 driving 60.6 fF at 502 ps of slew into its buffer, and setup read -298.9 ps with 194 slew pins over the
limit. This is run r40's result again, with buffers placed on the line of the old wire, so adding cells on the
downlink bus after detailed routing is given up. Commit 533bf40 replaces the buffers with a flavour swap, which keeps
every wire: the driver of each net over 280 ps goes to SLVT, or the drivers of its inputs where it is at SLVT
already, and a driver whose cell pin stays over 320 ps goes to the next drive strength. On run r42's Vt database
(the functional pass alone, in a scratch folder) it swapped 201 cells, left one cell pin over 320 ps (_113940_ at
325.4 ps, then resized from AO221x1 to AO221x2) and 17 partition input pins over 320 ps.

Run r42c ran the whole ECO stage of commit 533bf40 on run r42's routed database. Its functional pass swapped 201
cells to SLVT and resized _113940_ (AO221x1 to AO221x2, the one cell pin still over 320 ps); the ECO's report
counted 0 cell pins over the limit at any corner in either mode, and 19 partition input pins over 320 ps (65 on
the routed database). The incremental route started from 5,876 violations (run r42: 394) and reached 0 in its
17th pass, 27 minutes. The pass removed the wires of the resized cell's nets and of the delay cells' nets only,
and the swapped cells kept theirs; why the route started from 15 times run r42's violations was not traced. SLVT
went from 12.7% to 12.9% of the cells.

The earlier order of the pass, the swap ahead of the delay cells, stopped in the scratch trials at the first
insert_buffer after the swap with EST-0104 (inconsistent parasitics state); the pass now follows the delay cells,
as the setup swap already did.

Sign-off of run r42c
--------------------

``signoff run signoff/thames_fhm.toml -j 10 --record`` on run r42c's final database (15:40 to 16:08), with the
pending rows of commit d50b10c (the short, flat timing and data slew rows removed)::

    PASS  electrical   13 of 13 items passed, 533 s
    PASS  routing      5 of 5 items passed, 1091 s
    OPEN  drc          3 of 4 items passed, 1475 s
            fail rule/M4.S.2: 282 of 'Min. horizontal spacing between M4 : 40nm' ...
    SIGNOFF OPEN thames_fhm (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt,
    faults, record

Every check but drc passed. Setup +14.8 ps at SS, hold +5.4 ps at FF in both modes, IR drop VDD 1.192% and VSS
1.504%, clock pin slew at TT 45.9 ps, power 97.90 mW, coverage 98.99% and 98.88%, mutants 90.0% and 90.0%. The drc
markers are the 282 M4.S.2 edges on the kit's SRAM abstracts of the 'tool:' row, as in runs r39 and r41.

Run r42's own whole run (-j 6 --record, 13:56 to 14:51, pending rows of the short and flat timing removed) said
SIGNOFF OPEN with 27 checks passed and drc and electrical open; its electrical items listed the 4 pins above.

Project checks of run r42c, each command of ``make project-checks`` run by hand on the same files
(runs/r42c_project_checks_excerpt.txt):

=============================== ==========================================================================
Check                           Result
=============================== ==========================================================================
flat timing                     func setup +14.8 ps, func hold +5.4 ps (fast), shift hold +4.9 ps (fast):
                                pass
clock trees (slow corner)       core_clk at the top's registers and SRAMs 297.4 to 372.3 ps (limit 350),
                                115.3 ps across the hierarchy (limit 100); scan_clk at every register up to
                                444.4 ps (limit 350), at the partition pins 160.3 to 172.2 ps (about 150):
                                MISS, unchanged by the ECO
Gray buses, SLVT, floorplan     pass; SLVT 12.9% (top), 11.7% with the partitions
alignment window                1,050 ns from the bench, 1,146.9 ns of bank space: pass
scan shift                      partition 3 chains, 5,549 flops; top 16 chains, 45,693 flops: pass
four-state reset                pass
SRAM pin markers                282 of 282 M4.S.2 edges on SRAM pin and supply rectangles: pass
=============================== ==========================================================================

``make handoff`` was not run on runs r42 or r42c.

What was not done
-----------------

The partition was not rebuilt; both runs use run r41's partition and its views. The top was not built from a clean
checkout: the stages up to the detailed route ran once (run r42), and runs r42b and r42c are ECO stages on its
routed database in a second build folder holding copies of those stages' products. The route stage does not yet
see the slew at the partitions' inputs, and 19 partition input pins stay over 320 ps in run r42c (sign-off does not
judge them). The commit after 533bf40 changes one comment of flow/lib/eco_repair.tcl ("up to five times" in place of
"up to six times", after the four nets above were measured) and nothing that the ECO runs.

A probe after run r42c, on run r42's database after the repair on the global routes (grouted.odb, placement
estimates, OpenROAD): with a design limit of 320 ps, ``repair_design -slew_margin 35 -cap_margin 35`` added 364
cells and left the same 7 partition inputs over 320 ps (worst 871.3 ps, a scan input), so the resizer does not
buffer for the slew at a partition's input pin even where a limit applies there. A fix at the route stage needs
buffers of its own in front of those pins, ahead of the detailed route; none has been written.
