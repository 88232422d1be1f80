Run r37: both levels rebuilt from synthesis
============================================

Run r37 rebuilds both levels from the frozen RTL with every change that the first full pass justified: a synthesis
that keeps each register of the RTL as a flop of its own, the top's clock pins above its core clock mux, the top's
constraints timing each partition pin by mode, repair of the test nets with their case analysis lifted, and clock
leaves sized for their routed wires. The partition was built first, on 8 threads; the top follows on its views.

Synthesis
---------

The stock ``synth`` script merged registers with equal inputs and widened small register arrays, so the ``rtl``
check failed on 995 of 5,514 partition registers and 3,568 of 23,509 top registers (runs r19 and r36). The script
is now written out step by step with ``opt -keepdc`` in every optimization pass, ``memory -nowiden`` and no FSM
recoding.

============ ================= ================= ===================
Level        Cells, stock      Cells, r37        Flops, r37
============ ================= ================= ===================
ru_port      21,192            21,353            5,553
thames_fhm   97,728            96,264            23,513
============ ================= ================= ===================

On the partition's final database the ``rtl`` check now proves 5,474 of 5,553 next states and every output, clock
and reset, and finds no difference in 64 random runs of 20,000 cycles for the rest; it fails only on its stale
pending row, which goes. The top's size check counts 96,248 synthesized cells against 294,000 (1.5 times the
corrected plan) and passes.

Partition
---------

Leaves of 32 registers had given 7 clock pins 63.8 ps of slew at TT in run r34, after the ECO had enlarged four
leaf buffers by name. Two trials changed the tree and were dropped:

================================ ========================= ============================== ======================
Trial                            core_clk after the tree   Final setup at SS              Cause
================================ ========================= ============================== ======================
leaves of 24, balancing at 35 ps 141.5 to 224.9 ps         -32.0 ps, dl_data into         early in_data registers
                                                           in_data (hold cells in front)
leaves of 24, balancing at 50 ps 148.4 to 225.0 ps         -4.9 ps, port_rst crossing     mean arrival 214.2 ps
                                                           bound of 800 ps                against 182.6 ps
leaves of 32, balancing at 50 ps 154.7 to 218.6 ps         +15.1 ps                       kept
================================ ========================= ============================== ======================

The tree of run r34 was therefore kept, and the ECO stage now enlarges, one size, each tree cell whose routed loads
see more than 75 ps of slew at SS (7 cells), and reads its extraction into each timing corner. Without that, the
stage's setup figures read about 95 ps better than the final stage's (runs r17 and r34), and in the first trial
it added hold cells to inputs with no setup room.

======================= =========== =========== =========== =========== ========
Stage                   Setup WNS   Setup TNS   Hold WNS    Cells       SLVT
======================= =========== =========== =========== =========== ========
placement               +155.8      0           -59.8       20,445      9.2%
clock tree              +26.4       0           +7.4        21,985      10.3%
routed and extracted    +50.8       0           +2.7        22,005      10.3%
ECO                     +23.1       0           +9.2        22,143      10.2%
final                   +15.1       0           +9.2        22,143      10.2%
======================= =========== =========== =========== =========== ========

Sign-off of the partition (signoff 1.6d, every check but drc, lvs, levels and record, 3 jobs, 20 minutes) passed
22 checks: setup and hold in both modes at every corner (setup +13.7 ps at SS on the port_rst crossing, hold
+9.2 ps at FF), equiv, crossings, constrained, power (3.855 mW at SS), IR (0.369%, 2.32 mV), bench, coverage
(97.30% of lines, 97.64% of branches), mutants (93.3% and 80.0%), gatesim and the rest. Two misses are new or
remain::

   FAIL  electrical   slew/func/SS: 2 pins over; worst u_rx_fifo.entry[0][57]_reg/SI 0.3557 ns (at most 0.32),
                      eco_fixed_scan_in_1__21859/Y 0.3521 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 69.554 ps (at most 60), u_rx_fifo.entry[6][54]_reg/CLK; 21 of 5553 pins over

The first comes from the ECO's delay cell for ``scan_in[1]``, which stands beside the port on the north edge while
the chain's first register lies on the south edge. The second shows that the ECO's slew limit, taken from the
cells' own SS to TT ratio of 1.37, does not hold for leaf nets whose slew is mostly wire, and that the ECO reads the
slew before its own reroute. Neither was mended in this run, since any change of the partition changes its views,
and the top was already placed on them.

Not run here: the partition's drc and lvs (see runs/gds_stream_study.rst for the stream fault that came to light
while the views were checked).
