Run r47: the top's clock trees mended on the mended RTL
=======================================================

Run r46's final layout missed every clock-tree row of ``make project-checks`` by more than the figures listed
before it (core_clk 381.1 ps at the top's registers and 146.9 ps across the hierarchy, scan_clk 472.9 ps at the
registers and 198.4 to 200.4 ps at the partition pins). The cause was looked for on clock-tree stage databases of
the present RTL (trials A to C3 and D below, on an earlier machine, whose placement gave the figures of run r46
and of this run). Run r47 then built both levels from synthesis on a new machine, in one build folder at the
Makefile's threads, on the files of commit 01289bb (RTL as in run r46). The partition came out as in runs r43 to
r46 (final stage +15.1 ps setup, +6.9 ps hold, 22,166 cells), and the top's placement as in run r46 (+14.6 ps
setup, -9.9 ps hold, 103,685 cells).

Cause
-----

The figures below are core_clk and scan_clk arrivals at SS with the late derate on placement estimates
(flow/scripts/clock_stage.tcl) and, for the partition pins, on the global routes that the route stage would make
from the same database (flow/scripts/clock_groute.tcl). Database A is the clock-tree stage of the present files.
Database B is the same stage on a placement without run r46's two crossbar changes (the hard blockages between
close M5 strap pairs and the 85% hold during global placement), built in a second build folder on 3 threads, for
diagnosis only.

=============================== ================= ================= =================
Figure (ps)                     A: present files  B: no crossbar    Run r46, final
                                                  changes           layout, flat
=============================== ================= ================= =================
core_clk, top registers         278.1 to 383.7    287.1 to 367.1    282.5 to 381.1
core_clk, SRAMs                 316.3 to 365.2    299.6 to 349.0    (with the above)
core_clk, partition pins        168.0 to 168.2    168.1 to 168.4    200.4 to 204.9
  on the global routes          200.2 to 205.8    197.8 to 203.9
scan_clk, partition pins        166.1 to 166.3    166.2 to 166.6    198.4 to 200.4
  on the global routes          168.0 to 187.3    192.9 to 195.5
=============================== ================= ================= =================

Two faults of the tree script lengthened the trees, and the crossbar changes acted through the first only.

- **Branches placed without regard to their driver.** Each branch buffer stood at the centre of its loads. In A
  the latest core_clk registers (``port_dst_mac[57:53]``, 383.7 ps, in the crossbar band at 124 um) hung from a
  stage-4 buffer at the west end (45.1, 154.3 um) whose repeater stood at 117.2 um, and whose stage-3 load lay
  back east at 93.2 um. The mux, the repeater and stages 4, 3 and 2 ran 52, 72, 69 and 28 um of wire where the
  registers lie 114 um from the mux, and the stage-3 input had 77 ps of slew. The crossbar changes moved cells
  out of the crossbar window into the bank channels, and the median splits of the upper stages then fell
  differently: B, with the same script, reached the top's registers 16.6 ps earlier. The script, not the
  placement, let a different split lengthen the latest path.
- **The partition hub in the crossbar band.** Both trunks split for the partitions at a hub under the east
  downlink banks (147.4, 121.5 um) and ran 69 um west and east through the band that carries the downlink
  crossbar. Their arrival at the partition pins is the same in A, in B and in runs r38 and r39 on placement
  estimates (168 ps). On the global routes of A and of B alike core_clk reaches them 29 to 36 ps later, and
  scan_clk up to 19 and 27 ps later. In A the hub net's route guides (written by the copy named below) reach 12 um north of the hub and hold 85
  tiles on M2 and M3, and the nodes' input slew rises from 44 and 45 ps to 112 and 121 ps. This part of
  run r46's miss does not come from the crossbar changes; the mended RTL's larger top (112,351 cells against
  run r42's 102,856) crowds the band further, but that was not tried apart.

The partitions' registers lie 188 to 225 ps below their pins, so the skew across the hierarchy is the later
partitions' registers against the top's earliest, and grew with both faults.

Fix
---

Commits 78e91be and 01289bb change the top's clock file only:

- From the root down, each branch buffer above the leaves stands at the point of its loads' box nearest its
  driver, and each repeater halfway between the root and its load, so that every path from the mux runs
  straight towards its leaf.
- The core_clk and scan_clk trunks reach the partition pins through corner buffers at the mux's height, west of
  the port 1 banks (75.5 um) and east of the port 2 banks (216.1 um), and a node in the band above each pair of
  pins. Their wires cross the banks on M6, and only the last 35 um to each pin lies in the band. scan_clk drives
  its corners and the core mux from its pin buffer; core_clk keeps its buffer above the mux, since with the mux on
  the pin buffer's long net (trial C3 below) the top's registers came 30 ps later.
- The balancing by size runs eight rounds in place of four. Then, for up to three rounds, the highest cell of each
  subtree more than a window below the latest register gets a delay buffer (BUFx2, SLVT) in front of its input.
  In commit 78e91be the window was 50 ps, and its last round put subtrees past the latest (trial D). From commit
  01289bb each new buffer whose subtree passes the round's latest is removed again, its cell is kept as it is,
  and the window is 25 ps.
- With the corners on scan_clk's pin buffer the APB registers came about one BUFx4f (14.8 ps) later and were the
  latest scan_clk sinks (D: 364.8 ps, against 349.7 ps in C2); commit 01289bb takes one of the three buffers out
  of the scan_clk chain into the APB clock mux.

The trials on the same placement (clock_stage.tcl; pins also on the global routes):

===== ============================================ =============== =============== =============== ===============
Trial Change                                       core_clk top    core_clk pins   scan_clk top    scan_clk pins
                                                   registers                       registers
===== ============================================ =============== =============== =============== ===============
A     present files                                278.1 to 383.7  168.0 to 168.2  270.1 to 375.7  166.1 to 166.3
C1    straight branches                            247.2 to 345.7  168.1 to 168.3  239.0 to 340.5  166.1 to 166.2
C2    C1, corner trunks, eight balance rounds      259.7 to 345.8  154.0 to 170.9  263.7 to 349.7  162.2 to 180.2
        on the global routes                                       159.7 to 175.7                  165.4 to 179.7
C3    C2, both trunks' corners on the pin buffer   290.5 to 376.5  161.7 to 175.9  241.4 to 364.8  142.6 to 169.8
        on the global routes                                       164.0 to 177.2                  144.2 to 150.9
D     78e91be: C2's core_clk, C3's scan_clk,       291.2 to 355.5  154.0 to 170.9  272.9 to 364.8  142.6 to 169.8
      delay buffers at 50 ps
        on the global routes                                       159.5 to 175.0                  143.1 to 171.9
r47   01289bb: D, buffers past the latest          308.8 to 363.4  154.0 to 170.9  290.5 to 350.3  142.6 to 169.8
      removed, 25 ps, APB chain of two
        on the global routes                                       162.2 to 172.1                  142.9 to 169.1
===== ============================================ =============== =============== =============== ===============

The global-route figures of C2 and C3 came from a copy of clock_groute.tcl outside the tree with the same commands;
those of A, B, D and r47 from the committed script. Trial D had 943 delay buffers (317 in a trial of the same
procedure on C2's repaired database, which lifted its top registers to 294.2 to 347.2 ps). Run r47's stage
placed 1,555 and removed 19 of them again, 1,536 in all. Its SRAMs are reached at 320.6 to 348.1 ps, and the
earliest top register came 17.6 ps later than in D, but the latest 7.9 ps later too: the latest register
(``u_ul_framer.fill_mantissa[468]``, 363.4 ps, in the north-west corner) has two of the BUFx2 on its path: one
in front of a stage-2 buffer, 29.0 ps, whose input takes 65.7 ps of slew from a stage-3 net of 12 loads that
runs 40 um north, and one in front of the clock gate, 24.2 ps. The check against the latest reads the tree
before the stage's detailed placement, which legalizes each delay buffer off the cell that it stands on; how
much of the 7.9 ps comes from that legalization and how much from the first buffer's slow input was not measured.

Top, stage by stage
-------------------

Synthesis gave 105,594 cells and 15,334.9 um2, and placement the figures of run r46. From the clock-tree stage on,
the top ran on the clock file of commit 01289bb.

=================== ================================ ================================
Stage               Run r46                          Run r47
=================== ================================ ================================
place               +14.6 ps, hold -9.9 ps           +14.6 ps, hold -9.9 ps
cts                 +9.5 ps, hold +12.6 ps           +11.6 ps, hold +12.3 ps
cells after cts     110,956                          112,500
shift (hold)        +10.5 ps                         +14.0 ps (661 hold buffers)
global routes       -19.2 ps, TNS -341.5 ps          -30.1 ps, TNS -163.3 ps, overflow 0
repair              +2.7 ps, hold +11.2 ps           +17.1 ps, hold +11.5 ps
cells after repair  112,256                          113,985
detailed route      0 violations after 22 passes,    0 violations after 15 passes,
                    1 h 4 min                        2 h 12 min with pin access
routed, extracted   -37.9 ps, TNS -465.0 ps,         -13.9 ps, TNS -30.6 ps,
                    hold +6.7 ps                     hold +2.6 ps
=================== ================================ ================================

Nine partition input pins over 65% of their slew limit were buffered halfway before global routing, and none
was over 65% on the global routes. The router's markers per pass are in runs/r47_route_markers.txt (crossbar
window: 4,822 after the first pass, 0 after the last). The detailed route took about twice as long per pass as in
run r46 on this machine, on the same 12 threads; its passes converged faster (128 violations after pass 7
against 186 after pass 8).

Clock trees of the routed top
-----------------------------

The ECO stage was started and stopped unfinished, so there is no final database and no figure of
``make project-checks``. The routed database was timed flat with the partition's final views by
flow/scripts/routed_clock_trees.sh (runs/r47_clock_trees_excerpt.txt; the project's flat_sta.tcl and clock_trees.py on the routed netlist and
its extraction; the ECO adds hold cells on data paths and swaps data cells' Vt, and the final stage adds fill):

=========================================== ================ ================= ================ =========
Figure (SS, late derate, flat)              Target           Listed before     Run r46, final   Run r47,
                                                             (run r42)                          routed
=========================================== ================ ================= ================ =========
core_clk at the top's registers and SRAMs   at most 350 ps   297.4 to 372.3    282.5 to 381.1   306.0 to
                                                                                                377.0
core_clk across the hierarchy               at most 100 ps   115.6             146.9            96.0
scan_clk at every register and SRAM         at most 350 ps   up to 444.2       up to 472.9      up to
                                                                                                462.5
scan_clk at the partition pins              about 150 ps     160.1 to 172.1    198.4 to 200.4   150.7 to
                                                                                                191.8
=========================================== ================ ================= ================ =========

The partition pins are timed at the first cell inside. core_clk reaches them at 162.8 to 177.6 ps and the
partitions' registers at 349.6 to 402.0 ps, so the skew across the hierarchy meets its target. The other three
rows are better than run r46's and still miss their targets, and worse than the figures listed before:

- **core_clk at the top's registers**, 377.0 ps at ``u_ul_align.entry_time[591]`` against 363.4 ps at the
  clock-tree stage; the SRAMs are reached at 306.0 to 350.5 ps. The 13.6 ps that the routed wires add to the
  latest register were not traced in this run.
- **scan_clk at the partition pins**: the east pair at 150.7 and 153.8 ps, the west pair at 190.9 and 191.8 ps,
  about 22 ps later than on the global routes (169.1 and 167.7 ps at the partition pins). The west corner
  stands 95 um from the pin buffer and the east corner 45 um. Why the west branch's detailed routes came out
  longer than its global routes was not looked into.
- **scan_clk at every register** is the partitions' latest registers, 462.5 ps in u_port1 (u_port2 and u_port3,
  on the east branch: 420.5 and 425.7 ps): the partition's own scan path from its first cell takes up to 270.7
  ps, where the plan allows about 190 ps. With that path no pin arrival over about 79 ps meets 350 ps, so this
  row cannot be met by the top's trunks alone; with the west pair as early as the east pair it would have been
  about 426 ps, under the figure listed before. The top's own
  registers and SRAMs are reached at 291.0 to 375.8 ps, the latest the APB's ``hold_wdata[24]`` (350.3 ps at the
  clock-tree stage).

Not run or open
---------------

- The ECO stage, the final stage, GDS, the whole sign-off of the top, ``make project-checks`` and
  ``make handoff`` on run r47. The layout that is handed over remains run r46's, which the files of commit
  1f3ddc1 build; the head's flow builds run r47's trees. The layout picture of run r47's routed database is
  runs/thames_fhm_r47_routed.png.
- Three rows miss both their targets and the figures listed before (above). A further attempt needs the cause of
  the west scan_clk branch's and the latest core_clk register's routed delay, and, for scan_clk at every
  register, a shorter scan path inside the partition.
- The partition's sign-off was not run again; its files and its final figures are those of run r46.
