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
r42c   flavour swap, one cell resized           (below)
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
