Run r44, continued: the top's detailed route, and the cell density that makes it long
=====================================================================================

The detailed route of run r44's top was started again from the repaired global routes that the route stage had
saved (``ROUTE_RESUME=1``, build/thames_fhm/grouted.odb, the Makefile's 12 threads, files of commit 57e4ece). It
repeated the first run's passes exactly, and was stopped at the end of the session without a routed database.
The cause of its length was looked for in the placed databases: the top's rows are nearly full, and fullest at the
north edge, where the clock tree stage adds most of its cells.

Detailed route
--------------

Pin access took 8 min 34 s, and the passes then ran as below (``[INFO DRT-0199]`` and ``[INFO DRT-0267]`` lines of
build/thames_fhm/route.log). From pass 9 on, the CPU time of a pass is about its elapsed time, so one or two
workers held each pass while the other threads stood idle. Pass 17 rips up every net again, as the router's
schedule does, and the count rose to 1,002.

===== ========== ======== ===== ========== ========
Pass  Violations Elapsed  Pass  Violations Elapsed
===== ========== ======== ===== ========== ========
0     81,876     19:07    10    1,004      17:34
1     24,067     15:10    11    650        15:23
2     22,120     11:52    12    443        14:15
3     5,722      11:08    13    357        12:28
4     3,312      5:12     14    303        11:37
5     2,580      4:27     15    265        12:57
6     2,043      5:04     16    244        22:44
7     1,681      4:55     17    1,002      7:04
8     1,466      8:36     18    513        29:16
9     1,210      12:06    19    354        16:51
===== ========== ======== ===== ========== ========

Run r42's top, of the RTL before the port mends, routed to 0 violations in 1 h 55 min on the same threads. Run r44's
had not finished after 4 h 20 min of passes.

Cell density
------------

flow/scripts/density_map.tcl maps the cell area over the row area in 10 um bins (runs/r44_density_excerpt.txt).
Over the bins that hold logic, the rows are 71.9% full after global placement and 76.1% full on the global routes,
and 40 bins are over 90%, at least 35 of them in the band between the SRAM columns and the north edge. Global
placement never had the density that the flow asks for::

    [INFO GPL-0019] Utilization:                    91.023 %
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.9200.

With the one-site padding on each side the placer counts 91% of the free area as used, so it spreads at a uniform
0.92 and leaves no room for later cells. The band north of the SRAM columns (x 40 to 170 um, y above 240 um, where
the DU pins and the framer's message buffer lie) held 82.7% after placement and 94.1% after the clock tree stage.
The clock tree stage put these cells into it:

=================================== ====== ========
Cells added in the band             Count  Area um2
=================================== ====== ========
clock gate copies                   349    105.9
hold buffers                        1,031  60.1
port buffers                        185    21.6
clock tree buffers                  46     15.7
buffers on the gate copies' enables 106    12.4
=================================== ====== ========

Each of them is legalized next to where it was asked for, into rows with no free sites, so the band ends at 95.0%
on the global routes. Against run r42 (17,255.6 um2 at the repair on global routes) the mended RTL brings
18,603.8 um2 into the same rows, 7.8% more. The router's slow passes are taken to come from the full band. That
was inferred from the maps and the pass times only. The markers of the late passes were not seen, because the
router writes its report at its end.

Next layout
-----------

The route cannot reach 0 violations within one session from the global routes of this placement, so the next top
must leave room where the clock tree stage adds its cells. Two global placement trials were run from run r44's
floorplan database (10 threads, build folders outside the checkout, judged with density_map.tcl on the placed
database). Neither emptied the north band:

============================== ================ ================ =============== ==========
Global placement               GPL target       North band mean  Band's densest  Setup
============================== ================ ================ =============== ==========
run r44 (padding 1, overflow   0.92 (adjusted)  83.2%            90%             -107.4 ps
0.1)
overflow 0.05                  0.92 (adjusted)  82.9%            90%             -173.7 ps
no padding                     0.78 (adjusted)  81.2%            86%             -109.8 ps
============================== ================ ================ =============== ==========

The next step is to make fewer or smaller clock gate copies, or to reserve room for them and for the hold buffers
at global placement, and to find why 1,031 hold buffers land in the band. The route stage's ``detailed_route``
can write its markers every few passes (``-drc_report_iter_step``), so that the slow workers' places are seen.

Not run
-------

No routed database, ECO, GDS or sign-off of the top on the mended RTL exists. The project checks that read a routed
top (flat timing with the slew at the partition inputs, clock trees across the hierarchy) were not run.
