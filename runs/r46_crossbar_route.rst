Run r46: the top of the mended RTL routed, with the crossbar's strap columns kept free of cells
==============================================================================================

Run r45's detailed route of the mended RTL had not converged after 13 passes, and from its fourth pass on three
quarters of its markers lay in the downlink crossbar, in the band between the partition row and the downlink
banks. Up to half of them lay between two M5 strap pairs 2 um apart. Run r46 keeps cells out of such columns over
the crossbar and holds the crossbar to 85% of the placement density during global placement. Both levels were
built from synthesis in one build folder on a new machine, on the files of commits f62f161 and 3ea5725: the
partition on 8 threads and the top on 12, as the Makefile pins them.

Cause and change
----------------

The grid's M5 pair of the 12.288 um pitch stands 2.04 um east of a pair of the 6.144 um pitch, and both have via
stacks down to M2 at every row. Over the crossbar the 4:1 selects of the four ports (AO221 and OAI22 cells whose
select nets reach about 145 of them) stood between and under the pairs, and their M2 to M4 line ends ran into the
stacks' landing pads. The crossbar window is found by query: from the pin edge of the westmost downlink bank to
that of the eastmost (114.3 to 175.7 um), and from the partition row's top to the banks' bottom edge (118.8 to
138.8 um). Two changes use it:

- The floorplan puts a hard placement blockage over every two M5 pairs less than 3 um apart in the window, from
  the first pair's west edge to the second pair's east edge. It found five, at 119.940, 132.228, 144.516, 156.804
  and 169.092 um.
- Global placement holds the window to 85% of the placement density, by a partial blockage that exists only
  during that step, as the north band already was.

A third change, a global-routing region adjustment of 0.25 on M2 to M4 over the window, was tried first and taken
out again (commit 3ea5725). With it the router's resource table gave M3 and M4 several times their own tracks, and
global routing left overflows and a far worse slack::

    M3         Vertical      1726757       6470493          -274.72%
    M4         Horizontal    1324565       5030074          -279.75%
    Total         16042699       1808269           11.27%             4 /  1 / 27
    figures: thames_fhm,groute,-157.1,-113496.3,-49.0,111419,18593.5,51.5,12.7

The route stage then ran again on the same database of the shift stage without it.

Partition
---------

The partition was rebuilt from synthesis with unchanged files. Its final stage gave the figures of runs r43 and
r44 (setup +15.1 ps, hold +6.9 ps, 22,166 cells), so its sign-off of run r44 stands for this build.

Top, stage by stage
-------------------

Synthesis gave 105,594 cells and 15,334.9 um2, as in run r45. Global placement reported a utilization of 96.9%
and raised its target density to 0.97 (run r45: 95.4% and 0.96), since the blockages take about 235 um2 of rows.

=================== ================================ ================================
Stage               Run r45                          Run r46
=================== ================================ ================================
place               +37.1 ps, hold -9.9 ps           +14.6 ps, hold -9.9 ps
cts                 +14.8 ps, hold +11.7 ps          +9.5 ps, hold +12.6 ps
shift (hold)        +13.7 ps                         +10.5 ps
global routes       -64.6 ps, TNS -4,175.2 ps        -19.2 ps, TNS -341.5 ps
repair              +14.8 ps, hold +11.7 ps          +2.7 ps, hold +11.2 ps
cells after repair  111,887                          112,256
overflow            0                                0
detailed route      828 violations after pass 12,    0 violations after pass 21,
                    stopped                          1 h 10 min with pin access
routed, extracted   --                               -37.9 ps, TNS -465.0 ps, hold +6.7 ps
=================== ================================ ================================

Over the rows, the crossbar window's 10 um bins were 42 to 65% full on the global routes (blocked rows counted),
against 62 to 84% in run r45. The cells went to the neighbouring bank channels: 44 bins were over 90% against 29,
with the same mean of 76.0% (runs/r46_density_excerpt.txt).

Detailed route
--------------

The router's markers per pass (runs/r46_route_markers.txt; window 1 is the crossbar, 120 to 180 um by 118 to 140
um, window 2 the column between the pairs at 156.8 and 158.8 um):

===== ========== ======== ======== ======== =============================
Pass  Violations Elapsed  Window 1 Window 2 Run r45: violations, window 1
===== ========== ======== ======== ======== =============================
0     74,912     13:01    4,858    395      78,325, 7,616
1     17,864     12:25    2,959    173      20,575, 6,888
2     15,678     10:18    3,011    193      19,236, 7,103
3     2,179      6:15     1,045    100      4,935, 3,721
4     811        2:38     502      71       3,091, 2,796
5     382        1:43     228      6        2,522, 2,388
8     186        1:56     130      0        1,617, 1,600
12    12         0:15     6        0        828, 826
16    2          2:35     2        0        --
21    0          1:06     0        0        --
===== ========== ======== ======== ======== =============================

Pin access took 5 min 53 s, and the 22 passes 1 h 4 min in all (run r45: 13 passes in 2 h 36 min, not
converged). From the fourth pass on the crossbar still holds most of what is left, but an order of magnitude less.

ECO and final stage
-------------------

The ECO stage swapped 237 cells to SLVT (setup -37.9 to +14.5 ps at SS), added no cell in its functional pass,
and in its shift pass put 91 delay cells at 79 flat hold entries into the partitions and 4 more at endpoints under
5 ps. Its incremental route ended with 0 violations. The ECO's own report, on its extraction::

    figures: thames_fhm,eco,14.5,0.0,6.7,112351,30927.4,85.7,12.8
    figures: thames_fhm,eco_shift,5075.0,0.0,5.3,112351,30927.4,85.7,12.8

The first sign-off run on this final database failed lvs, on wells::

    fail wells: 62 n-wells reach no tap (fill every row): 139.563,135.81 um, 164.133,135.27 um, ...

The final stage's fill kept out of the crossbar's hard placement blockages, so each row between two of them was
a well of its own, and most of those held no tap. The final stage now removes hard placement blockages before the
fill (commit 3b5fd02). The partition has none, and its final database came out byte for byte the same; its GDS and
parasitics differed only in their date stamps, and the earlier files were kept. The top's final stage ran again on
the same ECO database and placed 784 fill cells (area with fill 31,140.9 um2, as in run r42).

Sign-off and project checks
---------------------------

The whole sign-off run of the top (``signoff run signoff/thames_fhm.toml -j 10 --record``, on the final stage of
commit 3b5fd02) ended in SIGNOFF OPEN with 28 checks passed and only drc open
(runs/r46_top_signoff_excerpt.txt)::

    OPEN  drc          3 of 4 items passed, 2186 s
            fail rule/M4.S.2: 260 of 'Min. horizontal spacing between M4 : 40nm' at (76.85, 205.21) ...
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    SIGNOFF OPEN thames_fhm (not signed off): 28 passed; open: drc

The partition's whole run on this build ended in SIGNOFF PASS with 27 checks and the figures of run r43
(runs/r46_port_signoff_excerpt.txt). ``make project-checks`` and ``make handoff`` ran on the final databases
(runs/r46_project_checks_excerpt.txt). The project checks failed only on the clock trees.

=========================================== ============================== ==============================
Figure                                      Run r42c (RTL before mends)    Run r46
=========================================== ============================== ==============================
setup at SS / hold at FF (sign-off)         +14.8 / +5.4 ps                +14.5 / +6.7 ps
flat shift-mode hold at FF                  +4.9 ps                        +4.8 ps
partition input pins over 320 ps            19                             0 (275.6 ps at most)
static IR drop, worse rail                  1.504%                         1.510%
power at SS                                 97.90 mW                       99.15 mW
M4.S.2 edges, all on SRAM abstracts         282                            260
core_clk at top registers and SRAMs         297.4 to 372.3 ps              282.5 to 381.1 ps
core_clk across the hierarchy               115.3 ps                       146.9 ps
scan_clk at every register                  up to 444.4 ps                 up to 472.9 ps
hand-off view checks                        (r41: 76 of 82)                82 of 82
=========================================== ============================== ==============================

The partition's ``link_up`` figures, which missed the view check by up to 1.6 ps in run r41, now pass, and the
check_views and flat_timing rows left signoff/pending. The clock insertion missed by more than in run r42c. It was
not looked into in this run.

Not run or open
---------------

- ``make signoff`` from a clean checkout, and the ``--release`` runs. The build ran across commits f62f161 to
  3b5fd02 as told above; commit 294ae66 changes only a comment of the top's setup file, which every top stage
  hashes, so a build from it starts again from the floorplan.
- The crossbar changes were judged as a whole, against run r45. Which of the two (the strap-column blockages or the
  85% hold) the route owes its convergence to was not tried apart.
- The drc deck ran on 151 of the top's 754 windows, as sign-off draws them.
