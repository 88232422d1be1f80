Run r45: three more mends at the ports, and the top laid out with room for the clock tree stage's cells
=======================================================================================================

Three faults seen at the top's ports were mended in the RTL, each with a directed bench case that fails on the RTL
before the mend. The top's global placement now keeps part of the band between the SRAM columns and the north edge
free, where the clock tree stage of run r44 had filled the rows to 95%. A placement trial on run r44's RTL judged
that change at the clock tree stage, and the top was then built again from synthesis on the mended RTL.

Mends and their cases
---------------------

======== ================================================== ========== =========================================
Item     Cause and mend                                     Commit     Case and its error on the unmended RTL
======== ================================================== ========== =========================================
mask     A cell's message took its port set at its start    2ac0390    ``dl_mask_leave`` (downlink cases run):
leave    and read only while its reader held every port of             "port 1 taken back out of cell 1 before
         the set. A port that another cell's reader still              it joined: 0 of cell 1's 2 frames reached
         held at that start, and that then left the cell's             port 2 within 5000 ns", "port 2 stalled",
         mask, could never be held, so the message waited              "a 16384-byte frame, which needs all 64
         for good with its pages. While a message is                   pages, was dropped for lack of pages"
         active its set now keeps a port only while the
         reader holds it or the port is in the mask; the
         hold logic is unchanged
renewed  An entry's generation was one bit, so an entry     2ca0606    ``ul_eaxc_twice`` (uplink cases run, and
twice    written A, then B, then C took A's held copies and            bench_lanes.py at 8 and 6 lanes): "du_ul
         messages for C's. Every register that holds an                message 1 (eAxC 0x0c00 symbol 2 PRB 0, 2
         entry index now carries a stale bit, set by the               PRBs, ecpriSeqid 0) carries the sums of
         renewal of its entry and passed along with the                eAxC 0x0a00, which the entry held before"
         index, in place of the generation
rate     The matcher's chain offered the issued tag's next  124c45d    ``ul_rate_symbols`` (bench_lanes.py):
symbol   PRB with the same symbol, which no port holds when            "3.38 cycles per PRB with 8 lanes, limit
         the sections end there and the next ones are of               3", "4.25 ... with 6 lanes, limit 4", and
         the next symbol. When every holder's section ends,            3.50 and 4.38 with three ports and a
         the chain now takes the head of the next sections             later section
======== ================================================== ========== =========================================

The cases are in commits b0f9269, d11f514 and 7ababed. Their errors above come from the sign-off bench and
bench_lanes.py on the RTL of commit 7388bfd. With the cell mask row of Concurrent requests settled by the mend (a
port taken out of a message that is still waiting for it receives none of it), ``dl_mask_leave`` counts any copy of
that message on port 1 as an error (fa9cca6).

On the mended RTL (commit fa9cca6) the sign-off bench (``signoff run signoff/thames_fhm.toml --only
lock,design,bench -j 2``) passes 22 of 22 items in 488 s with a downlink latency of 11 cycles, and bench_lanes.py
passes at both lane counts::

    8 lanes: combiner rate, four ports after a du_ul stall: 8 lanes, 3.00 cycles per PRB over 24 PRBs, limit 3
    8 lanes: combiner rate, three ports and a later section: 8 lanes, 3.00 cycles per PRB over 80 PRBs, limit 3
    6 lanes: combiner rate, four ports after a du_ul stall: 6 lanes, 4.00 cycles per PRB over 64 PRBs, limit 4
    6 lanes: combiner rate, three ports and a later section: 6 lanes, 4.00 cycles per PRB over 80 PRBs, limit 4
    bench_lanes: PASS ul_rate, ul_rate_symbols, ul_eaxc_order, ul_order +ul_cases=117 at 8, 6 lanes

At 4 lanes the chain does not exist and both rate rounds give 6.00 cycles per PRB before and after the mend. At 8
lanes the first round measures only the last 24 PRBs at the combiner's pace, the earlier messages leaving back to
back from the backlog.

Room for the clock tree stage
-----------------------------

Global placement spreads the padded cells to one density, so bands of registers, padded less for their size than
small gates, end fullest, and the clock tree stage then adds its gate copies and hold buffers beside them. The top's
setup file now holds the band between the SRAM columns and the north edge, over the DU pins' span (40.6 to 245.4
um, 223.8 to 254.9 um), to 85% of the placement density, by a partial blockage that exists only during global
placement. The router now writes its markers after every pass (``set_debug_level DRT report 1``), so that slow
passes can be located.

A trial on run r44's RTL (commit 7388bfd with this change, 8 threads, a build folder outside the checkout) gave,
from flow/scripts/density_map.tcl and the flow's reports:

=================== ================ ============ ============== ==========
Database            Bins over 90%    Mean         North band     Setup
=================== ================ ============ ============== ==========
r44 gplace          0                71.9%        82.7%          -107.4 ps
trial gplace        0                71.4%        73 to 78%      +8.8 ps
r44 cts             32               75.4%        94.1%          +1.5 ps
trial cts           18               75.3%        84 to 98%      +12.4 ps
r44 grepair         40               76.1%        95.0%          -11.7 ps
trial grepair       --               --           --             +5.8 ps
=================== ================ ============ ============== ==========

The trial's detailed route had 79,527 violations after its first pass (run r44: 81,876), and was stopped there to
give its threads to the top of the mended RTL.

Where the clock tree stage fills the band, the trial's global placement left 15 to 25 points of room, and placement
timing improved by 116 ps, since the framer's registers no longer crowd the DU pins. The band still reached 98% in
one bin after the clock tree stage, and 18 bins elsewhere were over 90%.

Top of the mended RTL
---------------------

The top was built from synthesis on the RTL of commit 3b0aef4 (files of the flow as committed there). Synthesis to
placement ran on 6 threads; the run was then restarted at the clock tree stage on the Makefile's 12 threads, so a
rebuild reproduces it only with those thread counts. The figures are the flow's own reports (runs/runs.csv) and
flow/scripts/density_map.tcl (runs/r45_density_excerpt.txt):

=========== ======= ========= ======= ========= ============================================================
Stage       Setup   TNS       Hold    Cells     Note
=========== ======= ========= ======= ========= ============================================================
synth       --      --        --      105,594   run r44: 104,643
place       +37.1   0.0       -9.9    103,696   run r44: +15.0; north band 66 to 78%
cts         +14.8   0.0       +11.7   110,557   run r44: +1.5; 23 bins over 90%, mean 75.5%
shift       --      0.0       +13.7   110,930   shift-mode hold after its repair
groute      -64.6   -4,175.2  -4.1    110,930   run r44: -38.5
grepair     +14.8   0.0       +11.7   111,887   run r44: -11.7; no overflow; mean 76.0%, 29 bins over 90%
=========== ======= ========= ======= ========= ============================================================

The clock tree stage split 323 clock gates into 1,585 more copies and inserted 3,085 hold buffers (run r44: 310,
1,433 and 3,222). No partition input pin was over its slew limit on the global routes.

Detailed route
--------------

The detailed route started at 07:48 on 12 threads. Its first passes ran as run r44's did, and every pass wrote
its markers (build/thames_fhm/route_drc.rpt-N.rpt). The table counts the markers of each report, in all, in the
downlink crossbar (x 120 to 180 um, y 118 to 140 um) and in the 4 um column x 156 to 160 um within it
(flow/scripts/route_markers.py, runs/r45_route_markers.txt):

===== ========== ======== ======== ======== ======== ==========
Pass  Violations Elapsed  Markers  Crossbar  Column  Run r44
===== ========== ======== ======== ======== ======== ==========
0     78,325     13:34    47,800   7,616    894      81,876
1     20,575     11:46    20,575   6,888    1,478    24,067
2     19,236     10:12    19,236   7,103    1,379    22,120
3     4,935      9:36     4,935    3,721    1,290    5,722
4     3,091      5:55     3,091    2,796    1,160    3,312
5     2,522      5:23     2,522    2,388    1,162    2,580
6     1,917      4:45     1,917    1,873    917      2,043
7     1,766      4:47     1,766    1,748    895      1,681
8     1,617      8:42     1,617    1,600    853      1,466
9     1,397      14:04    1,397    1,384    798      1,210
10    1,014      18:05    1,014    1,003    586      1,004
11    939        19:45    939      936      586      650
12    828        29:32    828      826      506      443
===== ========== ======== ======== ======== ======== ==========

The north band that run r44's record suspected held 93 markers after the fourth pass, 7 after the fifth and none
from the eighth on. The violations that remain
lie in the downlink crossbar, where the bank outputs meet the four ports' 4:1 selects (AO221 and OAI22 cells whose
select nets each reach about 145 of them), above the north-west corner of partition 2. There the M5 strap pair of
the 6.144 um pitch (156.8 to 157.1 um) and the second pair of the 12.288 um pitch (158.8 to 159.2 um) stand 2 um
apart, each with via stacks to every row, and 495 cells stand in the 7 um by 15 um between x 154 and 161 um. Most
markers are end-of-line keep-outs and shorts on M2 to M4 between the select nets and the straps::

    1023 x 140 y 120      (20 um bins, pass 7)
     506 x 160 y 120
     360 ('Lef58EolKeepOut', 'M2')
     301 ('Short', 'M2')
     172 ('Lef58EolKeepOut', 'M4')

The route was stopped at the end of the session's window for landing, so no routed database, ECO, GDS or sign-off
of the mended RTL exists.

Trial: no cells between the strap pairs
---------------------------------------

To test whether the strap pairs' via stacks make the crossbar's column hard to route, a trial took run r45's
global placement, added a hard placement blockage over x 156.6 to 159.4 um and y 118.8 to 140.0 um (between and
over the two pairs, where no cell then stood after legalization), and ran the placement, clock tree, shift and
route stages again on 8 threads (a build folder outside the checkout; the blockage is not part of the committed
flow). It reached +8.3 ps of setup and +12.5 ps of hold after the repair on the global routes (run r45: +14.8 and
+11.7 ps). Its first pass left 514 markers in the column against run r45's 894, out of 7,966 and 7,616 in the
crossbar, but a first pass only lays the routes down, and the trial's second pass had not ended when both routes
were stopped for landing, 56 minutes into the trial's detailed route. Whether the column stops holding the late
passes is therefore not known.

Not run or open
---------------

- The top's detailed route of the mended RTL did not end, so its ECO, GDS and sign-off, the project checks on a
  routed top (flat timing with the slew at every partition input pin, clock trees across the hierarchy) and
  `make signoff` from a clean checkout were not run. The partition's RTL and flow did not change, so its build
  and its sign-off of run r44 stand.
- The north band reserve was judged at the clock tree stage and on the global routes only. That it shortens the
  detailed route was not shown: the route's late passes are held by the crossbar, not by the band.
- The trial on run r44's RTL was stopped after the first pass of its detailed route.
- The rate chain exists only above 4 lanes, so only bench_lanes.py exercises it; where the holding ports' sections
  end at different PRBs and one's next section starts another symbol, the next PRB still takes the select path.
- The mask-leave case writes each CELL_MASK only after the previous APB write completes (30 to 100 ns after the
  start block, not down to 20 ns), and the renewal case's two writes land 35 to 280 cycles apart, not down to 20.
- The argument that no two readers wait on each other rests on the mend's logic and on a random stress run outside
  the repository (6 of 11 seeds hung before the mend, none after, and no cycle with two readers holding one port),
  not on a proof.

Next layout
-----------

The crossbar's 4:1 selects are placed where the bank outputs of the centre pair meet the four ports, and two M5
strap pairs 2 um apart cross them with via stacks at every row. The next layout should keep the selects' pins off
that column or thin it there (a placement blockage between the pairs as in the trial, a partial blockage that
spreads the crossbar, or an offset of the second M5 pair that keeps it away from the first within the crossbar),
judged by the router's per-pass markers in that window after its fourth pass, and then route, run the ECO and
sign off.
