Run r41: release 1.0, one ``make signoff`` from a clean checkout
================================================================

Run r41 is the release run: ``make -j2 signoff`` in a fresh clone with an empty build folder (a link to an empty
folder under /var/cache), which builds both levels from committed files to GDS, runs the whole ``signoff run`` of
each level with ``--record``, the project's checks and ``make handoff``. Each level's OpenROAD sessions run at the
thread count that the Makefile pins (partition 8, top 12). Then ``signoff run --release`` ran at each level.

Verdicts
--------

=========== =============================================== ==================================================
Level       Whole ``signoff run`` (``make signoff``)        ``signoff run --release``
=========== =============================================== ==================================================
ru_port     SIGNOFF PASS, 27 checks passed                  SIGNOFF PASS, 28 checks passed (record among them)
thames_fhm  SIGNOFF FAIL: 22 passed; failed rtl, routing,   SIGNOFF FAIL: 26 passed; failed routing, drc, lvs,
            ir, lvs, slack; open drc, electrical            electrical (record among the passed)
=========== =============================================== ==================================================

``make project-checks`` failed on flat timing (shift hold) and the clock trees, and ``make handoff`` failed 6 of its
82 view checks, all at the partition's ``link_up``. So ``make signoff`` exited 1, and release 1.0 is not signed off.
The partition is.

Of the top's five failed checks, three (rtl, ir, slack) failed only on their pending rows: every item of the
three passed, and each check failed with "nothing fails under the pending row: remove the row", since the run read
signoff/pending as it stood before this run's verdicts (commit 797a1d4). The rows were removed in commit f6e4c66
after a preview (``signoff run --only rtl,ir,slack,electrical``, the same final database, into a scratch folder),
while the whole run had already started. The two real failures are one VDD-VSS short (routing and lvs, below).

The checkout
------------

The run started at 02:07 UTC on 2026-12-27 from commit 1b0bbbf. While the top's global placement ran, run r40
showed the ECO's slew repair to be harmful (runs/r40_top_eco.rst), and the checkout was moved to commit 797a1d4
before the run reached the top's route stage. 797a1d4 changes, against 1b0bbbf, only the inputs of the top's route
and ECO stages (flow/thames_fhm/route.tcl, flow/thames_fhm/eco.tcl, flow/lib/eco_repair.tcl), the comment of one
Makefile recipe, and documents. Every stage hashes the content of its inputs when it starts, so each stage before
the top's route stage had the same inputs at both commits, and the route stage and every later one read 797a1d4:
the build is a ``make signoff`` of commit 797a1d4.

A session ended during the top's ECO stage (06:17). The next session removed the ECO stage's partial products
(eco.odb and eco.spef, written by its first session before the stop, newer than the stage's hash) and ran
``make -j2 signoff`` again in the same clone at 06:36; it went on from the saved routed database. Before the
top's whole sign-off run reached its verdict the clone was fast-forwarded to commit f6e4c66, which changes only
signoff/pending and records; the ``--release`` runs read f6e4c66. The top's ``--release`` run (-j3, 08:37 to
10:30) failed the open items drc and electrical, as the release bars fail any open item, and routing and lvs on
the short; every other check passed, rtl, ir and slack among them, and ``record`` found the 19 figures within 2%
of those that the whole run had written.

Stages
------

Flow figures at SS for setup and FF for hold (ps), from each stage's report:

=========== ============ ======= ======= ======= ========= =====================================================
Level       Stage        Setup   TNS     Hold    Cells     Note
=========== ============ ======= ======= ======= ========= =====================================================
ru_port     cts          +26.4   0.0     +7.4    21,985    identical to run r39's clock-tree figures
ru_port     groute       +16.2   0.0     -1.2    21,985    run r39: hold -3.5 ps; from here the layout differs
ru_port     routed       +51.2   0.0     +1.0    22,006    run r39: +50.8 and +2.7 ps
ru_port     final        +22.5   0.0     +8.2    22,175    ECO: 19 tree cells enlarged, 19 leaves split, 28
                                                           cells at named pins, 122 hold cells
thames_fhm  synth        --      --      --      96,493    no flop without an RTL name
thames_fhm  gplace       -54.9   -1259.5 -9.8    94,758    run r39: -14.2 ps
thames_fhm  place        +5.2    0.0     -9.8    94,760    run r39: +8.8 ps
thames_fhm  cts          +9.1    0.0     +12.9   101,423   run r39: +15.5 and +12.2 ps
thames_fhm  shift        --      0.0     +13.0   102,179   shift-mode hold after its repair
thames_fhm  groute       -33.6   -592.8  +1.9    102,179   0 overflow, 22.10% of tracks
thames_fhm  grepair      +7.6    0.0     +13.1   102,856   slew with 35% margin: 180 cells sized, 426 buffers on
                                                           324 nets
thames_fhm  routed       -93.6   -1069.9 +4.1    102,856   detailed route 0 violations after 33 passes, 1 h 56 min
                                                           on 12 threads (run r39: -55.4 and -4.3 ps, 28 passes)
thames_fhm  eco (Vt)     +13.9   0.0     +4.1    102,856   397 cells to SLVT in two rounds (372, 25), 10 min
thames_fhm  eco          +13.9   0.0     +6.2    102,858   one delay cell in each mode; incremental route 0
                                                           violations in 3 passes, 24 min; shift hold +5.4 ps
thames_fhm  final        +13.9   0.0     +6.2    102,858   SLVT 12.7%; 10 slew misses in the flow's own count
=========== ============ ======= ======= ======= ========= =====================================================

Sign-off figures
----------------

Partition (``signoff run signoff/ru_port.toml -j 6 --record``, 07:39 to 07:57): SIGNOFF PASS, 27 checks, drc and
lvs among them (frozen, macros, antenna, rebuilt, levels, faults and record not applicable). Setup +11.7 ps, hold
+8.4 ps at FF in both modes, power 3.877 mW, IR drop 0.372% on VDD and 0.289% on VSS (limit 1%), clock pin slew at
TT 47.0 ps, coverage 97.30% of lines and 97.64% of branches, mutants 93.3% (all) and 80.0% (control), die
6,429.8 um2. Its ``--release`` run (-j4, 08:05 to 08:29) passed the same checks and ``record`` (19 of 19 figures
within 2% of runs/signoff.csv).

Top (``signoff run signoff/thames_fhm.toml -j 10 --record``, 07:57 to 08:37):

=============== ========== ==============================================================================
Check           Verdict    Figures
=============== ========== ==============================================================================
slack           fail (row) every item passes: setup +13.9 ps (func, SS), hold +6.2 ps (FF, both modes),
                           +35.4 ps at SS; only the stale pending row fails
rtl             fail (row) 23,503 of 23,503 registers, 447 outputs and 2,492 macro inputs proved equal to the
                           RTL; only the stale pending row fails
ir              fail (row) VDD 1.192% (7.51 mV) at an uplink SRAM, VSS 1.505% (9.48 mV) at clkbuf_core_clk_3_3
                           (limit 2%; run r39: VSS 2.028%); only the stale pending row fails
routing, lvs    fail       one VDD-VSS short on M7 at (218.496, 7.377) um (cause below); 0 opens, 0 router
                           violations, 0 nets above M7
electrical      open       slew over 320 ps on 10 pins at SS in both modes, none at TT or FF (run r39: 104)
drc             open       M4.S.2 on 282 edges, all on the M4 pin and supply rectangles of 11 SRAM instances
                           (flow/scripts/sram_pin_markers.py); every other rule passes
clocks          pass       clock pin slew at TT 45.7 ps; port skew 20.5 ps on core_clk at SS
power           pass       97.87 mW at SS on the bench's workload
goals           pass       latency 11 cycles, 1 word per cycle, 6 cycles per PRB, window 1,050 ns, die
                           74,223 um2
size            pass       88,895 cells, buffers and ties aside (synthesis 96,477 by sign-off's count)
coverage        pass       98.99% of lines, 98.88% of branches
mutants         pass       90.0% (all), 90.0% (control)
levels          pass       the partition's whole run says PASS
=============== ========== ==============================================================================

Every other check passed: lock, placement, design, grid, structure, bench, equiv, crossings, parasitics, corners,
macros, gatesim, exceptions, sdc and constrained.

The short
---------

Both checks name the same place. The top's floorplan offsets each partition's M7 strap grid from the partition's
west edge by ``fmod(start - x, pitch)``, which is negative for u_port1 to u_port3 (-5.248, -0.208 and -1.312 um).
pdngen then drew a strap pair west of each of those partitions, in the channel; run r41's floorplan database holds
three M7 straps outside every partition (VDD at 77.84 um, VSS at 76.752 and 218.064 um). The second M5 pair of
commit 1b0bbbf put a VDD M5 strap at x = 218.436 to 218.556 um, and its M5-M8 via stack at (218.496, 7.377) um
landed inside u_port3's stray VSS strap (218.064 to 218.608 um). Run r39 had the stray straps but no via under them.

Fix (commit 9bb17ba): the offset is taken into [0, pitch). The top's floorplan stage of that commit, run on this
run's synthesis, holds no M7 strap outside the partitions (36 VDD and 37 VSS straps, against 39 and 40), and
nothing of VSS on M7 at the short's place. A layout built with it has not been judged yet.

Data slew
---------

The 10 pins: 385.1 ps at the functional delay cell of the ECO, an HB1xp67 on address bit 6 of u_ul_align port 0's
odd SRAM bank; 355.0 and 348.5 ps at two HB1xp67 delay cells of the shift stage (hold17938, hold17922) that drive
write-data pins of u_ul_align port 2's even bank; 341.4 ps at an AO221x2 that drives ``dl_keep[9]`` to u_port0, the
far partition; and six pins within 2.7 ps of the limit (dl_data to u_port0, a scan-enable buffer, three SE pins).
The ECO placed its delay cell at the SRAM's origin, (48.096, 181.776) um, since it took the location of the load
pin's cell; the address pin lies at (64.804, 221.676) um. Commit 3b86539 places ECO delay cells at the pin itself.
The shift stage's cells and the long downlink nets to u_port0 have no fix yet.

Project checks
--------------

=============================== ==========================================================================
Check                           Result
=============================== ==========================================================================
flat timing (flow/scripts/      func setup +7.7 ps (slow), func hold +6.2 ps (fast), shift setup passes;
flat_sta.tcl)                   shift hold -5.9 ps at the fast corner (TNS -56.4 ps; the report's 20 worst
                                endpoints, down to -0.7 ps, sum to -55.8 ps), all 20 at u_port1's
                                rewrite_data registers, from the top's port_vlan_id registers; on the worst
                                path scan_clk reaches the partition's register at 281.2 ps and the top's at
                                191.9 ps. Sign-off, which times the partitions by their views, reads +6.2 ps.
                                MISS (run r39: func -6.4 and -3.9 ps, shift -6.9 ps)
clock trees (slow corner)       core_clk at the top's registers and SRAMs 296.8 to 372.7 ps (limit 350; run r39:
                                414.6), 116.4 ps across the hierarchy (limit 100; r39: 141.8); scan_clk at every
                                register up to 442.6 ps (limit 350) and at the partition pins 160.8 to 171.0 ps
                                (about 150). MISS. ru_rx_clkN 146.0 to 173.1 ps, ru_tx_clk 39.8 ps across the
                                partitions, apb_clk 101.8 to 110.3 ps: pass
Gray buses                      every pointer bit within 800 ps, skew at most 31.8 ps: pass
SLVT, floorplan                 SLVT 12.7% (top), 10.3% (partition), 11.6% together; outline 1:2.000;
                                channels 11.99 um: pass
alignment window                1,050 ns from the bench, 1,146.9 ns of bank space: pass
scan shift                      partition 3 chains, 5,549 flops; top 16 chains, 45,693 flops; 0 mismatches: pass
four-state reset                no control output unknown after reset: pass
SRAM pin markers                282 of 282 M4.S.2 edges on SRAM pin and supply rectangles, 0 elsewhere: pass
=============================== ==========================================================================

Flat against view timing
------------------------

Sign-off passes shift-mode hold (+6.2 ps at FF) and flat timing misses it (-5.9 ps) on the same paths. Two probes
on this run's final databases (OpenSTA, shift mode, fast corner, the flow's constraints), run after the release:

- the top with the partitions by their fast Liberty view: the path from port_vlan_id[14]_reg into
  u_port1/cfg_vlan_id[2] holds by +7.1 ps; the view's hold check at that pin is 92.8 ps from the partition's clock
  pin;
- flat, both netlists with their parasitics (flow/scripts/flat_sta.tcl): the same path ends at
  u_port1/rewrite_data[122]_reg at -5.9 ps, the partition's clock path taking 160.4 ps from its pin and its data
  path 52.8 ps, both derated; with the derates set to 1.0 on u_port1's 22,175 cells, +2.9 ps.

So 8.8 ps of the 13.0 ps gap is the 5% derate inside the partition, which a check arc of the view does not take
(the view is written with derates set aside, and STA derates delays, not checks). In the view, 482 of the 2,400
timed partition input pins hold by less than 18 ps in shift mode at FF, and 24 by less than 13 ps.

Commit 9d2eeb5 makes the top's ECO run flat timing at the fast corner on its Vt-swapped netlist and list the
partition entries of the flat hold misses with the delay each lacks (flow/scripts/flat_hold_entries.tcl); its
repair passes add delay cells at those partition pins. On this run's Vt-swapped database (the repair passes
only, in a scratch folder) it found 0 entries in func mode and 85 in shift mode, lacking up to 10.9 ps, and added
84 delay cells. Routing, extraction and flat timing of such a layout have not run yet.

Hand-off
--------

``make handoff`` wrote both levels' views (about 08:47 to 09:23) and checked them: 76 of 82 checks passed. The 6
misses are the partition's ``link_up`` output, whose register-to-output figures in the Liberty and early views lie
5.48 to 6.64 ps before the netlist's at the three corners, against the check's 5 ps (run r39: 5.6 to 6.8 ps). Every
check of the top's views passes: 954 pins and directions alike in LEF, each Liberty and the netlist;
input-to-register within 0.01 ps and register-to-output within 0.55 ps of the netlist at each corner; the clock tree
paths within 0.01 ps; the GDS within the LEF's outline; 1,551 of 4,531 M7 tracks (34.2%) free over the core's
height, the 47 bands. The top's pin map equals run r39's byte for byte.

The layout pictures runs/thames_fhm_final.png and runs/ru_port_final.png are of this run's final databases
(``make LEVEL-picture PICTURE_STAGE=final``, flow/lib/picture.tcl, run into a scratch folder).

Still open after run r41
------------------------

- The VDD-VSS short (routing, lvs): fixed at its cause in commit 9bb17ba, to be judged on the next build.
- Data slew on 10 pins (electrical): the ECO's delay cell fixed in commit 3b86539; the shift stage's delay cells
  and the downlink nets to u_port0 not yet.
- M4.S.2 on the kit's SRAM abstracts ('tool:' row; 282 edges in run r41, all on SRAM shapes).
- Flat timing: shift hold at u_port1's rewrite_data, -5.9 ps at the fast corner; the ECO's flat entries of commit
  9d2eeb5 are untried on a routed layout.
- Clock trees: core_clk and scan_clk insertion, and core_clk across the hierarchy.
- The partition's ``link_up`` figures in its views (check_views), 5.5 to 6.6 ps against 5 ps.

A rebuild of the top from its floorplan with commits 9bb17ba and 3b86539 (run r42) started at 08:40 from this
run's synthesis and partition views; its figures come with its own record.
