The top from its floorplan: south strip kept free, bump-fed grid, Vt-swap ECO
===============================================================================

Run r36 rebuilt the top from its floorplan with ``make thames_fhm-final`` on 8 threads, on the synthesis and the
partition of run r35 (stage inputs unchanged, partition hashes refreshed by hand after comment-only edits of the
ECO library).

Causes found on run r35's layout
--------------------------------

- 136 of the 168 failing setup endpoints of run r35 ran through the strip south of the partition row, which the
  plan keeps for routing but the floorplan left open: its placement put 325 registers, 700 gates and 480 buffers
  there, among them alignment write registers and port settings, whose nets reached the band only around the
  row. Its hold miss ended at ``port_vlan_id[17]/SI``, a register in the strip.
- Sign-off's IR check had fed each rail over all of its M9 straps, not at the bumps that the plan names. With the
  plan's bump map as feed points (flow/scripts/bump_sources.py) the same layout drops 3.445% (21.7 mV) on VSS
  rather than 2.045%. An estimate from the check's segment currents put a quarter of the grid's resistive loss
  in M8 (0.288 um) and a fifth in M9 (1.6 um every 10.8 um). The worst points were clock buffers at the ends of rows beside banks, past
  the last M5 strap that feeds their rails.

Changes
-------

- A soft placement blockage over the south strip, like those of the margins and channels.
- The grid: M8 straps of 0.49 um (from 0.288 um), each rail's strap widened on its own side of the gap over the
  partition's M6 straps; M9 straps every 5.4 um (from 10.8 um), 1.0 um apart, the spacing that the layer's table
  asks between straps this wide (0.4 um before).
- Sign-off's IR check reads the bump map's feed points (signoff/thames_fhm.bumps.toml).
- Clock-tree buffers that the tree places stand between the first and the last strap of their row (63 moved).
- Repair on the global routes keeps 20 ps of setup margin (10 ps before).
- The ECO stage repairs setup by Vt swap alone (flow/lib/eco_vt.tcl). The kit's Vt flavours of a cell differ only
  in their implant layers, so the routed wiring stays and no detailed route runs again.

Stages
------

======================== ========== ========== ========= ======== ============ ========
Stage (SS setup, FF      Setup WNS  Setup TNS  Hold WNS  Cells    Utilization  Overflow
hold, func)              (ps)       (ps)       (ps)
======================== ========== ========== ========= ======== ============ ========
global placement         -39.4      -194.0     -11.5     95,869   44.7%
placement                +12.2      0.0        -11.7     95,877   44.7%
clock tree               +11.4      0.0        +11.7     102,127  47.4%
shift stage (shift mode) (met)                 +12.8     103,258  47.6%
global route             -21.5      -875.9     +5.8      103,258  47.6%        0
repair on global routes  +3.4       0.0        +15.0     103,664  47.7%
routed, extracted        -44.1      -242.6     +7.8      103,664
ECO (Vt swap), extracted +10.4      0.0        +7.8      103,664
======================== ========== ========== ========= ======== ============ ========

Run r35 read -353.6 and -26.7 ps at global placement and placement (those of run r34), -135.3 ps at global route
and -121.7 ps routed. No cell stands in the strip, the margins or the channels after global placement (1,505 in
the strip in run r35). The clock tree split 343 gates into 1,370 copies (373 into 1,525), and the shift stage took
shift hold at FF from -45.3 to +12.8 ps with 1,131 buffers. Global routing used 22.79% of the tracks with no
overflow.

Detailed routing reached 0 violations in its 22nd pass, after 1 h 28 min with a peak of 19.8 GB:

====== ======= ========== ====== ======= ==========
Pass   Minutes Violations Pass   Minutes Violations
====== ======= ========== ====== ======= ==========
0      19.5    45,914     11     3.7     49
1      16.0    12,373     12     2.0     35
2      13.2    10,313     13     1.5     15
3      6.8     1,336      14-16  0.1-0.2 10 to 9
4      2.6     536        17     3.3     8
5      1.6     325        18-20  0.0-0.1 7
6      1.6     232        21     4.2     0
7-10   1.7-4.1 139 to 105
====== ======= ========== ====== ======= ==========

The routed top missed setup by 44.1 ps at SS, on endpoints of the downlink classifier (``admit_cell[1]``,
``lookup_hit`` and ``admit_cell[0]``, -44.1 to -38.7 ps), the APB read decode (-16.9 ps), the uplink lookup's
grants (-15.9 to -5.0 ps) and a few others, 56 in all. On the worst path the launching register is clocked 80 ps
after the capturing one (401.7 and 321.2 ps).

The ECO
-------

The ECO stage reads the extraction of the routed database back into each corner and moves every cell of each
path under 10 ps of setup slack to its SLVT flavour, directly in the database, with the parasitics left as
extracted. One round swapped 202 cells and took setup at SS from -44.1 to +10.4 ps on the same extraction; the
stage's own extraction of the saved database reads +10.4 ps setup (TNS 0) and +7.8 ps hold at FF, with SLVT at
13.5% of the cells. The stage fails if any cell changed other than in flavour or any signal net lost its wires.

Three earlier forms of the stage failed on this database and were not used:

- the resizer's Vt swap (``repair_timing -sequence vt_swap``) stopped the program with signal 11 in the global
  router's callback on the first swap;
- inside an incremental global route, with global-route estimates, it swapped 33 cells and reached +10.4 ps on
  its estimates, but the saved database had 136 signal nets without wires;
- with placement estimates and the incremental route left open, the resizer itself took the wires off 172 nets,
  and the stage's new check stopped it.

The incremental ECO of the flow library was tried once more on run r35's routed database with its detailed route
in a session of its own on the saved database: it stopped at ``u_ul_align.g_port[1].u_store.next_valid[26]_reg/SE``
without an access point (DRT-1231), the same pin as in the trial of run r35, whose scan-enable net
``scan_en_tree_0_527`` had kept its wires and its 29 pins.

Sign-off
--------

signoff 1.6d on the final database, in groups, each with its own output folder. lock, design, bench, goals,
coverage, mutants, drc and lvs were not run (RTL and bench unchanged since run r32; drc and lvs had no verdict
before, for time and memory). runs/r36_signoff_excerpt.txt holds each check's status and its items that did not
pass.

=================================================== =================================================
Group                                               Result
=================================================== =================================================
structure, crossings, frozen, placement, macros,    8 pass; clocks fails (clock pin slew at TT);
grid, antenna, corners, parasitics, slack,          rtl, crossings, slack, electrical, constrained,
electrical, clocks, sdc, constrained, exceptions,   levels and record open; frozen, antenna, rebuilt
levels, faults, rebuilt, rtl, record                and faults n/a
routing                                             fails only on its own pending row, which this
                                                    record removes: no violation and no open net
power, ir                                           power passes (81.00 mW); ir fails only on its own
                                                    pending row, which this record removes: 1.718%
equiv                                               passes
gatesim                                             passes (24 of 24)
size, structure                                     structure passes, size open (89,915 cells)
=================================================== =================================================

The clocks check finds 10 of 23,388 clock pins over 60 ps of slew at TT, the worst 71.0 ps at
``u_dl_buffer.free_map[15]_reg/CLK``, at the edge of a leaf of 32 registers spread over about 17 x 20 um and driven
by a BUFx16f at their centre (run r35: 49.4 ps at most). That leaf's buffer was not among those moved along their
rows; the cause was not traced further. The constrained and crossings checks fail only on their 'tool:' rows, as
in runs r34 and r35.

========================================== ================================= =================================
Item                                       Run r36                           Run r35
========================================== ================================= =================================
setup, func, SS                            met                               -121.7 ps, 168 endpoints
hold, func, FF                             met                               -12.5 ps, 1 endpoint
hold, shift, FF                            -11.4 ps, 15 endpoints            -12.5 ps, 3 endpoints
slew, SS / TT / FF                         81 / 30 / 35 pins; worst 557.1    128 / 10 / 28 pins; worst 411.5
                                           ps at a scan input                ps
clock pin slew, TT                         71.0 ps on 10 pins                49.4 ps at most (passes)
routing                                    passes, no violation, no open     2 violations, no open net
registers differing from the RTL           3,568 of 23,509                   3,566 of 23,509
unlisted crossings into the partitions     9,763                             9,809
power                                      81.00 mW (clock 14.20 mW)         82.79 mW (clock 15.88 mW)
IR drop, fed at the bumps                  1.718% VSS (10.8 mV), 1.39% VDD   3.445% VSS (21.7 mV)
IR drop, fed over every M9 strap           (not run)                         2.045% VSS (12.9 mV)
========================================== ================================= =================================

The shift-mode hold miss runs from a partition's ``ul_valid`` pin, on scan_clk, into
``u_ul_align.g_port[0].u_store.fifo_count[2]_reg``: the partition's scan_clk pin is reached at 78.5 ps and the
top register at 331.3 ps, and the partition's view gives 188.4 ps from its pin to ``ul_valid``. No cell of that
path was swapped by the ECO. The slew misses are scan inputs and a few gates; the worst is the scan input of
``u_ul_align.u_match.last_time[92]_reg`` at 557.1 ps at SS.

Project checks
--------------

``make project-checks`` on the final views of both levels (the bench logs are those of run r35's bench check,
on the same RTL).

=============================== ================================== ==================================
Figure                          Run r36                            Run r35
=============================== ================================== ==================================
flat func setup, slow           +10.4 ps                           -121.7 ps (TNS -8,425.4 ps)
flat func hold, fast            +2.4 ps                            -12.5 ps
flat shift hold, slow / fast    +22.1 / -18.0 ps (TNS -624.2 ps)   +20.7 / -17.6 ps
core_clk at top registers       354.4 to 419.6 ps (300 to 350)     355.1 to 503.3 ps
core_clk at partition pins      235.0 to 240.6 ps (at most 200)    262.8 to 271.6 ps
core_clk across the hierarchy   113.1 ps (at most 100)             148.2 ps
ru_tx_clk across partitions     29.2 ps (at most 80)               30.1 ps
apb_clk at top registers        121.7 to 132.4 ps                  115.9 to 137.2 ps
scan_clk                        319.0 to 510.4 ps (at most 350)    320.1 to 574.9 ps
Gray buses, worst bit and skew  222.8 and 18.6 ps                  222.8 and 18.6 ps
SLVT share, both levels         12.2%                              12.2%
=============================== ================================== ==================================

In a separate session of the same flat setup (func, slow corner), the worst path through a partition's
``dl_data`` pins (review finding 10), into ``u_port3/in_data[36]_reg``, meets with 75.0 ps to spare, and the worst
bank read (finding 12), into ``bank_data[127]_reg``, with 631.2 ps.

The floorplan targets pass (channels 11.99 um), the alignment window reads 1,050 ns from the bench and
1,146.9 ns of bank space, the scan shift passes through the partition's 3 chains and the top's 16 chains
(45,506 flops), and no control output of the top is unknown after reset.

Not done
--------

The shift-mode hold miss needs delay cells, and the routed top has no ECO that adds cells: the flow library's
incremental ECO stops at DRT-1231, and its full ECO routes every net again, as long as the detailed route itself.
The partition's lvs ran out of memory again, and neither level has a drc verdict.
