First synthesis of both levels
==============================

Both levels were synthesized with ``make ru_port-synth thames_fhm-synth`` (yosys with read_slang, slow-corner
libraries in the L, R and SL flavours, every flop mapped to DFFHQN, clock gates to ICGx1). The top reads the
partition and the SRAMs as black boxes.

========== ======= ============ =============== ========= ============== =================
Level      Cells   Area (um2)   Sequential      Flops     Estimate       Ratio
========== ======= ============ =============== ========= ============== =================
ru_port    21,530  3,187        1,614 (50.7%)   5,531     22,000 cells   0.98
thames_fhm 101,595 14,995       7,320 (48.8%)   24,700    19,000 cells   5.3
========== ======= ============ =============== ========= ============== =================

The partition is on its estimate. The top is five times its estimate, and flops explain most of it. Counted by
the first part of their names, the top's flops are:

============== ======
Unit           Flops
============== ======
u_ul_align     11,131
u_ul_framer    5,740
u_apb_regs     1,710
u_dl_buffer    1,525
u_ul_combiner  1,392
other          3,200
============== ======

The alignment tables (16 section entries per port with tags and records) and the framer's message buffers are
flip-flops by the plan, so the count is the design's, not a synthesis artefact. The whole core then holds about
188,000 cells against the 107,000 of the requirements, and the top's planned size in its limits file (38,000)
no longer holds. Neither the design nor its function is cut to meet the estimate.

Outlines
--------

The partition outline follows from its synthesis: 3,187 um2 at 58% gives 5,495 um2 of core, 1 wide to 2 high,
rounded up to whole sites (0.054 um) and rows (0.27 um) as 52.434 x 105.03 um of core and 53.514 x 107.19 um
with its margins. The first placement then stood at 64.7%, the scan flops (SDFH is 25% larger than DFFHQN)
making the difference.

The top was sized from its synthesis as well, at 289.98 x 245.16 um rather than the planned 260 x 215. Its
15,000 um2 of cells, about 16,800 um2 once scan is in, need about 28,000 um2 of rows at 60%. The partition
row takes 250 um of width and the macro band 84 um of height, so the remaining logic lies in the band above
the partitions, the macro channels, the sides and a 36 um strip on the north edge.

Not checked here: timing of the synthesized netlists; the SLVT share (9.6% at the partition) is checked again
after repair.

Later syntheses of the top, after ``COMBINER_LANES`` went from 6 to 4 and further RTL changes, gave 95,530 and
then 96,535 cells (13,885 and 14,008 um2). The floorplan was kept at the size derived above.
