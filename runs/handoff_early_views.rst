Hand-off views: early Liberty and the top's clock tree paths
============================================================

The hand-off check (``flow/scripts/check_views.py``) of run r36's views failed two classes of timing checks that
the views themselves cause. Each Liberty's clock-to-output table lay up to 30.2 ps after the earliest netlist
arrival at the top and 23.7 ps at the partition, and the top's clock tree paths left out the partitions' own
insertion::

   FAIL thames_fhm slow register to output, earliest: 1296 netlist figures, largest difference +30.16 ps (scan_out[1] rise scan_clk rise min)
   FAIL thames_fhm slow clock insertion (clock tree paths): 32 netlist figures, largest difference -221.09 ps (core_clk max fall)

Cause
-----

OpenSTA's ``write_timing_model`` builds every register-to-output arc from the latest arrival at the output (its
model maker keeps the max side only), so the model has no earliest clock-to-output, and a chip that checks hold
with it behind the core's outputs is optimistic. For the clock tree paths the model takes the arrival at each
sink's clock pin, which for a partition is its clock pin, and not the partition's own clock tree path. At the
slow corner it gave ``core_clk`` a latest insertion of 216.7 ps against 428.5 ps to the partitions' registers, and
the lane clocks, which reach only partition registers, about 0.1 ps.

Fix
---

The hand-off step writes an early view of each level and corner, ``LEVEL_CORNER_early.lib``, with the same cell,
pins and checks. In the session that writes the model, with the constraints read without the port delays, loads
and derates that the model sets aside, it measures the earliest and latest clocked arrival at each output for each
output edge and clock edge, and moves each clock-to-output delay table by the difference
(``flow/lib/handoff_timing.tcl``). The partition's hand-off Liberty is a copy of its views, so its early views
come from a session of their own on its final database and parasitics, which first checks that its model repeats
every table of the views. The top reads the partition's early views for min analysis, so that an output behind a
partition (``ru_tx_blockN``, the partitions' scan outputs) also gets its earliest arrival, up to 20.8 ps earlier
at ``ru_tx_blockN`` at the slow corner than with the partition's view alone. The top's clock tree paths are written
again from the same session, to every sink of the top with each partition's clock tree path added at its clock
pins, the measure that the check uses.

The check reads each early view for min analysis beside the view for max analysis. It compares the earliest
register-to-output figures and the input-to-register figures with the netlist's, the early view's pins with the
netlist's, its clock tree paths with the measured insertion, and the early view with the view line by line outside
the clock-to-output delay tables. The netlist session of the top reads the partition's early views for min
analysis too. The earliest figures of the view alone are shown as information.

Results
-------

Run r36's final layout of both levels (the top with the partition views it was built with) and run r39's
partition, slow, typical and fast corners. Before is the hand-off step and check as committed before this change,
after is this change. Figures are the largest difference from the netlist, against a tolerance of 5 ps.

=================================== =========================== ============================
Check                               Before                      After
=================================== =========================== ============================
r36 ru_port, earliest               +23.68, +15.88, +11.98 ps   -2.18, -2.04, -2.01 ps
r36 thames_fhm, earliest            +30.16, +21.87, +17.95 ps   -0.74, -0.70, -0.72 ps
r36 thames_fhm, clock tree paths    -221.09, -170.59, -145.20   -0.00, +0.00, +0.00 ps
r39 ru_port, earliest               +22.93, +15.77, +11.52 ps   -5.64, -6.33, -6.75 ps
r39 ru_port, latest                 -5.64, -6.33, -6.75 ps      unchanged
=================================== =========================== ============================

The partition of run r39 fails both the latest and the earliest comparison at ``link_up`` alone, where every
other output lies within 1.2 ps. The model's clock-to-output tables are indexed by the output's whole load,
13.5 fF of net inside the partition at ``link_up`` included, while a chip presents only its own 4 fF, so the view
is early there by the same amount on both sides. That fault of the model is older than this change and is left
open. The checks outside these timing classes fail as before on run r36 (the GDS below the origin, 340 of 4,531
M7 tracks free) and are not touched here. In all, run r36's views failed 12 of 53 checks before and fail 3 of 83
after, and run r39's partition views 6 of 26 before and 6 of 41 after.

A bad early view was checked on the partition's slow corner of run r36, in a scratch copy of the hand-off folder:
one clock-to-output table, one hold check and one clock tree path each moved by 20 ps made the early view's
comparison with the view, its input-to-register, earliest and clock insertion checks fail (+20.00, +20.51 and
+20.00 ps), and a renamed output pin failed the pin check, the line comparison and the early session itself,
whose read for min analysis warns of the unmatched port. Each partition early session took 27 to 35 s and 0.79 GB,
and each of the top's Liberty sessions 169 to 203 s and 2.36 GB on one thread (156 to 190 s and 2.28 GB on two
threads before). The check of both levels of run r36 took 856 s at 2.03 GB, against 807 s before.
