GDS stream: misread router patches
==================================

The final stage streams each level's GDS with KLayout (``flow/lib/stream.py``). The DEF is read with the
platform's layer map, the LEF abstracts are replaced by the kit's cell layouts (and, at the top, by the
partition's GDS), and the file is written. Until this change the script then drew every segment of a routed
statement with an explicit end extension again as a box in the design's top cell, because the reader had lost
6 nm at two router patches in run r18. Neither level of run r36 had a ``drc`` or ``lvs`` verdict: the DRC deck
took 13 to 166 minutes per 10 um window of the partition, and the partition's ``lvs`` passed 42 GB.

Cause
-----

The redraw read a router patch (``NEW M2 ( 12393 14805 ) RECT ( -23 -9 0 9 )``) as a second point of the wire,
(-23, -9) with an extension of 0, and drew a box from near the die origin to the patch. Of the 40,438 boxes that
it drew in the partition, 35,014 came from patches and 34,885 of them are wider than 1 um in both directions.
Their union covers 6,284.8 um2 of M2 in a 6,444.2 um2 partition, and 97% of M3 and 98% of M4, so every net on
those layers was shorted, and the partition's bounding box reached below the origin (-0.081, -0.092 um). The
other 5,424 boxes are exact copies of database wires that the reader had already drawn. The top has the same
fault: 225,808 boxes, of which 199,275 came from patches and 26,533 copy wires, and it holds four copies of the
faulty partition.

Every 10 um window of the partition touches between 18 and 34,885 of these boxes (median 7,991). In a 10 um
window at the origin, merging M2 to M5 took 902 s and left one polygon per layer, with 10 concave corners on M4 and
10 on M5 (the deck's M4.AUX.3 and M5.AUX.3 flag such bends). The same window of the corrected GDS merges in
0.2 s with no concave corner. Counted over the partition, a routing shape of the same or an adjacent cut layer
lies under one of the large boxes 8.4 billion times, and the boxes overlap each other in 321 million pairs. A
flat trace of the layout must resolve every one of these contacts. The 12,173 V1.M2.AUX.2 markers of one window
in run r20 fit this too, since that rule holds each via to the width of its M2 wire, and under a sheet there
is no such wire.

The reader's original fault still exists in KLayout 0.30.8: a statement ``( 100 1000 ) ( 150 * ) ( 153 * 0 )``
is joined into one path that ends at 153 rather than 159. It never occurs in these DEF files, since OpenROAD
writes one segment per statement (461,144 statements in the partition and 2,717,616 in the top, none with more
than two points).

Fix
---

The redraw is gone. The stream now stops with an error on a routed statement of more than two points that
carries an extension, the one case that the reader shortens. It also no longer writes regions and placement
blockages, which the reader put on 31/0, a layer that the kit does not have. On a DEF with such a statement
the stream stops::

   stream: 1 routed statements of more than two points carry an end extension, which the reader shortens

and the same DEF with the statement split into two passes. On run r36's DEF files the stream prints
``stream: 461144 routed statements, none joined by the reader`` for the partition.

Measurements
------------

Both GDS files were streamed again from run r36's final DEF, with the partition's new GDS placed in the top. The
drawn metal was compared by KLayout region XOR, layer by layer, against every wire, via, supply wire and port of
the final database (read through OpenROAD's database API) and the patches of its DEF. The comparison covers the
design's top cell and the vias placed in it. For 299 nets of the partition and 300 of the top, half of them
with extended ends or patches, the net's own wires and patches were compared as well. A 6 nm gap cut into one
M2 wire shows up in the layer comparison as one polygon.

============================================ ============== ============== ============== ==============
Figure                                       ru_port before ru_port after  top before     top after
============================================ ============== ============== ============== ==============
file size (bytes)                            33,709,850     31,121,754     224,792,206    207,752,014
cells                                        162            162            393            393
hierarchy depth (levels)                     2              2              3              3
instances in the top cell                    299,816        299,816        1,700,208      1,700,208
shapes in the top cell                       271,569        231,130        1,605,932      1,380,118
boxes in the top cell                        75,982         35,543         426,150        200,336
boxes added by the stream                    40,438         0              225,808        0
boxes wider than 1 um both ways              34,885         0              199,164        0
shapes on 31/0                               1              0              7              0
shapes, flattened                            6,468,700      6,428,261      58,969,382     58,581,812
XOR with the database, M1 to M9, V1 to V8    stopped        0 on each      not run        0 on each
nets differing in the sample                 not run        0 of 299       not run        0 of 300
connectivity, deep mode, 2 threads           out of memory  0.47 GB, 15 s  not run        2.50 GB, 223 s
nets found by that extraction                none, stopped  22,294         not run        105,797
============================================ ============== ============== ============== ==============

Standard cells stay instances at both levels (48,848 in the partition, 238,741 at the top beside 12 SRAM
abstracts and 4 partitions), and so do the vias (250,968 and 1,461,451). Every layer other than 31/0 is in the
platform's map. The pins lie on x/251 and their 488 and 956 labels on x/2 of the same metal, each label on a pin
of its own port. The SRAM cells hold only their LEF pins (249 and 486 shapes on M4) and the die outline. The top
still holds 154 cells named ``NAME$1``, which are copies of the partition's cells and vias made when its GDS
is copied in. They add no flattened shape. The connectivity extraction found 22,294 nets in the partition and
105,797 at the top, the database's signal nets with VDD and VSS. On the partition as streamed in run r36 it
stopped with ``std::bad_alloc`` at an 8 GB cap after 5 minutes 53 seconds.

Not run
-------

Sign-off's ``drc`` and ``lvs`` were not run on the new GDS files, so neither level has a verdict yet. The kit's
DRC deck was not run either. The GDS files were streamed from run r36's DEF files by hand, not by
``make thames_fhm-final``. The XOR of the partition's old GDS was stopped after 31 minutes on M2, and that of the
top's old GDS was not run. The connectivity extraction traced metal and vias only, with no device extraction
and no comparison with the netlist. Its memory is an estimate for a deep-mode extraction, not a figure of
sign-off's own check.
