Combiner lanes at first synthesis
=================================

The top was synthesized at the slow corner with the flow's synthesis script (``make thames_fhm-synth``, ``ru_port``
as a black box) at three settings of ``COMBINER_LANES``. Cell counts are Yosys's ``stat`` totals of kit cells and
macros after mapping; the area is the standard-cell area without macros.

===================== ========= ============ ================= =====================
COMBINER_LANES        Cells     Area (um2)   Cycles per PRB    Uplink cells allowed
===================== ========= ============ ================= =====================
4                     95,530    13,885       6                 1
6                     101,595   14,995       4                 2
8                     112,469   16,275       3                 3
===================== ========= ============ ================= =====================

Each pair of lanes costs about 3,000 cells in the combiner and the framer, and every further uplink cell adds a
filling buffer of eight PRBs to the framer. No setting comes near the plan's estimate of 19,000 cells for the top:
the per-port section tables and page lists of ``ul_align``, the framer's buffers and the register file's 38
counters and tables hold most of the 23,032 flip-flops (at 4 lanes), and every flip-flop maps to a DFFHQN with an output
inverter. ``COMBINER_LANES`` is set to 4, the count nearest the estimate. It keeps the combiner at 6 cycles per
PRB, within the specification's goal of 6, and limits the design to one uplink cell.

The size check allows 1.5 times the specification's planned 38,000 cells, or 57,000. The top misses it at every
setting; the item stands in signoff/pending with its figure.

After the uplink fixes that followed (the issue-spacing counter and the early credit of the single filling
buffer), the same synthesis gives 96,535 cells and 14,008 um2 at 4 lanes.
