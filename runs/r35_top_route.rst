The top rebuilt from its clock trees: APB scan clock, clock-gate copies and shift stage
=======================================================================================

Run r35 rebuilt the top from its placed database of run r34 (same synthesis, floorplan and placement, whose stage
inputs had not changed) with ``make thames_fhm-final`` on 8 threads: the clock-tree and shift stages on the flow of
commit 3d53161, routing with the 64-pass limit of commit 9a1488b, and the ECO stage held back as committed after
the trial below. The partition is that of run r34 (its stages unchanged).

Changes at the top
------------------

- A chain of fourteen SLVT BUFx4f on the scan_clk branch into the APB clock mux, which functional mode does not
  pass, holds the APB registers back in shift mode. On run r34's clock-tree database the APB registers were
  clocked at 218 to 269 ps at SS in shift mode and the core's leaf registers at 408 to 497 ps (median 452 ps);
  in a trial on that database eight such buffers added 118 ps and six HB2xp67 171 ps.
- Each clock-gate copy drives at most 16 registers over 30 um (32 over 50 um before): 373 gates were split into
  1,525 more copies (235 into 656 in run r34), and 96 enable and test-enable nets took 561 buffers.
- The shift stage's shift session moves the case analysis on scan_mode to the selects of the top's two clock muxes
  and leaves scan_en free, as the flat timing does, so that registers behind clock gates are timed.
- Before the tree, repair sees the scan_en net with its case analysis lifted, as scan_mode already was (commit
  113e21f).

Stages
------

======================== ========== ========== ========= ======== ============ ========
Stage (SS setup, FF      Setup WNS  Setup TNS  Hold WNS  Cells    Utilization  Overflow
hold, func)              (ps)       (ps)       (ps)
======================== ========== ========== ========= ======== ============ ========
clock tree               +9.1       0.0        +12.8     104,020  48.2%
shift stage (shift mode) (met)                 +12.8     105,097  48.3%
global route             -135.3     -7,159.3   +3.5      105,097  48.3%        0
repair on global routes  +2.8       0.0        +14.8     105,636  48.5%
routed, extracted        -121.7     -8,421.5   -12.5     105,636
======================== ========== ========== ========= ======== ============ ========

Run r34 read +8.8, -152.8, -26.1 and -45.3 ps at the same stages. The shift stage's functional session listed
11,851 endpoints with under 300 ps of setup slack at SS; its shift session, with scan_en free, held the 7,875 nets
into them and took shift hold at FF from -60.1 to +12.8 ps with 1,077 hold buffers on 960 endpoints (run r34, with
the gated registers untimed: -79.4 to +11.7 ps with 689 buffers). Global routing used 24.37% of the tracks with no
overflow.

====== ========== ========== ====== ========== ==========
Pass   Minutes    Violations Pass   Minutes    Violations
====== ========== ========== ====== ========== ==========
0      18.6       60,263     9      4.3        36
1      15.6       12,220     10     3.2        21
2      11.6       10,300     11     0.6        18
3      6.5        966        12     0.7        16
4      2.0        288        13     0.5        16
5      1.1        116        14     6.0        6
6      0.6        47         15     0.3        6
7      4.1        39         16     2.4        2
8      4.3        36         17-51  0.0-0.8    2
====== ========== ========== ====== ========== ==========

Detailed routing took 1 h 30 min with a peak of 21.0 GB and ended after its 52nd pass with 2 violations, an M6
spacing and an M6 end-of-line spacing of net ``_077839_`` against a partition's obstruction at (139.0, 29.7) um.

Setup after routing
~~~~~~~~~~~~~~~~~~~

Setup at SS fell from +2.8 ps on the global routes to -121.7 ps on the extraction (run r34: -26.1 to -45.3 ps).
The worst path, ``u_ul_align.consume_select[38]_reg`` to ``entry_head_page[192]_reg``, runs from the band above
the partition row down the east margin to the south strip and back: ``place9841`` at (274.5, 131.2) um drives
``place9838`` at (274.3, 2.4) um, whose net climbs again to (278.5, 108.5) um, and that BUFx16f stage alone takes
142.8 ps at SS, ``rebuffer19577`` 106.0 ps and ``_106235_`` 157.6 ps. Cells of ``ul_align``'s paths stand in the
south strip, 130 um from the rest of their logic. They stood there on the global routes too, where every path met,
so the global-route estimate of such long nets is far from the extraction; whether to keep the cells out of the
strip or to judge these nets with a stricter estimate was not decided. Launch and capture clocks differ by 52 ps
on that path (393.7 and 341.5 ps).

The incremental ECO
-------------------

The flow library's new incremental ECO (flow/lib/eco_incremental.tcl) was tried on this routed database and, before
that, on run r34's database routed to 0 violations (run r34b), each time on 8 or 4 threads beside the other runs:

- on run r34b, with only the changed cells' nets free: repair -44.9 to -11.7 ps at SS (149 cells resized, 27
  buffers), 1,061 delay cells at a 15 ps hold margin; the detailed router stopped at
  ``u_ul_align.u_match.last_prb[191]_reg/SE`` without an access point (DRT-1231);
- on run r34b, with a 5 ps hold margin (73 delay cells) and the nets of a 1 um ring of neighbours free as well
  (3,026 nets): stopped at the same pin, and after the nets within 5 um had gone (4,490 more), at
  ``eaxc_id[246]_reg/SI``; in a third trial, with the nets within 2 um of the named pins freed instead, the next
  round in the same session went past both pins to 80% of its first pass, and was stopped there to free the
  machine;
- on this run's routed database, first with every net of the 1 um ring freed: stopped at the scan-enable pins of
  ``u_ul_align.g_port[1].u_store.next_valid[26]_reg`` and then ``u_ul_framer.message[1999]_reg``, and was stopped
  by hand to change the settings below;
- on this run's routed database, with registers kept from resizing and the ring limited to nets of at most eight
  pins: repair -121.7 to -38.9 ps at SS on global-route estimates of the changed nets (223 cells new, resized or
  moved; 2,732 nets freed, 3 delay cells), then DRT-1231 in four successive rounds, at the scan-enable pins of
  ``u_ul_align.g_port[1].u_store.next_valid[26]_reg``, ``u_ul_framer.message[1999]_reg``, ``eaxc_id[10]_reg`` and
  ``u_ul_align.g_port[3].u_store.dead[6]_reg``, each about ten minutes into a round. The trial was stopped before
  the fifth and last round, since its result could not have been signed off in the time left.

No level uses the incremental ECO, and the top went to GDS without one. Why those scan pins' nets needed routing
again was not traced.

Sign-off
--------

signoff 1.6d on the final database, in groups, each with its own output folder (equiv, size and gatesim ran a
second time after a first run found no synthesized netlist in the run's folder). lock, design, coverage, mutants,
drc and lvs were not run (RTL and bench unchanged since run r32; drc and lvs had no verdict before, for time and
memory); bench and goals ran again on the unchanged RTL and pass. runs/r35_signoff_excerpt.txt holds each
check's status and its items that did not pass.

=================================================== =================================================
Group                                               Result
=================================================== =================================================
structure, crossings, frozen, placement, macros,    8 pass; clocks fails only on its own pending
grid, antenna, corners, parasitics, slack,          row, which this record removes; rtl, crossings,
electrical, clocks, sdc, constrained, exceptions,   slack, electrical, constrained, levels and record
levels, faults, rebuilt, rtl, record                open; frozen, antenna, rebuilt and faults n/a
routing                                             open: 2 violations, no open net
power, ir                                           power passes (82.79 mW); ir fails: 2.045% on VSS
bench, goals                                        both pass
size, structure                                     structure passes, size open (89,915 cells)
equiv                                               passes
gatesim                                             passes
=================================================== =================================================

The clocks check's only failing item was its pending row, which no longer matched a miss: every clock pin is
within 60 ps of slew at TT (49.4 ps at most, at ``u_port_ctrl.g_latency[2].write_pointer[1]_reg/CLK``).

========================================== ================================= =================================
Item                                       Run r35                           Run r34
========================================== ================================= =================================
setup, func, SS                            -121.7 ps, 168 endpoints          -45.3 ps, 128 endpoints
hold, func, FF                             -12.5 ps, 1 endpoint (a scan      -6.5 ps, 22 endpoints (SRAM
                                           input)                            write data)
hold, shift, SS / TT / FF                  met / met / -12.5 ps (3           -180.2 / -158.4 / -148.0 ps
                                           endpoints)
output hold, shift, FF                     met                               -26.4 ps, 42 ports
clock pin slew, TT                         49.4 ps at most (passes)          82.1 ps on 99 pins
slew, SS                                   128 pins; worst 411.5 ps at       343 pins; worst 1.38 ns at the
                                           ``_115810_/Y``                    scan-enable tree's top buffers
routing                                    2 violations, no open net         89 violations, 27 shorts
registers differing from the RTL           3,566 of 23,509                   3,566 of 23,509
unlisted crossings into the partitions     9,809                             9,719
power, IR drop                             82.79 mW, 2.045% (VSS)            79.57 mW, 1.804%
clock power                                15.88 mW                          12.66 mW
========================================== ================================= =================================

The IR drop's worst point, 12.9 mV on VSS, lies at ``clkbuf_core_clk_3_19`` at (172.7, 178.7) um, near the core
clock mux. The clock gates' copies, 1,525 against 656, and their enable buffers raise the clock power by 3.2 mW;
whether the drop rose for that alone was not traced.

Project checks
--------------

``make project-checks`` on the final views of both levels (the bench logs are those of this run's bench check).

=============================== ================================== ==================================
Figure                          Run r35                            Run r34
=============================== ================================== ==================================
flat func setup, slow           -121.7 ps (TNS -8,425.4 ps)        -45.3 ps
flat func hold, fast            -12.5 ps                           -6.5 ps
flat shift hold, slow / fast    +20.7 / -17.6 ps                   -180.3 / -148.0 ps
core_clk at top registers       355.1 to 503.3 ps (300 to 350)     341.9 to 470.6 ps
core_clk at partition pins      262.8 to 271.6 ps (at most 200)    250.9 to 254.4 ps
core_clk across the hierarchy   148.2 ps (at most 100)             139.3 ps
ru_tx_clk across partitions     30.1 ps (at most 80)               39.6 ps
apb_clk at top registers        115.9 to 137.2 ps                  116.1 to 155.6 ps
scan_clk                        320.1 to 574.9 ps (at most 350)    272.1 to 566.1 ps
Gray buses, worst bit and skew  222.8 and 18.6 ps                  222.8 and 18.6 ps
SLVT share, both levels         12.2%                              11.8%
=============================== ================================== ==================================

In a separate session of the same flat setup (func, slow corner; report_checks through the partitions'
``dl_data`` pins and from the banks' clock pins), the worst path through a partition's ``dl_data`` pins (review
finding 10), into ``u_port0/in_data[75]_reg``, meets with 66.9 ps to spare, and the worst bank read (finding 12),
into ``bank_data[506]_reg``, with 639.4 ps.

The floorplan targets pass (channels 11.99 um), the alignment window reads 1,050 ns from the bench and
1,146.9 ns of bank space, the scan shift passes through the partition's 3 chains and the top's 16 chains
(45,506 flops), and no control output of the top is unknown after reset.
