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

The whole sign-off run of the partition (``signoff run signoff/ru_port.toml --record``, signoff 1.6d, 3 jobs,
29 minutes, beside the top's clock-tree stage) ends in SIGNOFF OPEN: 25 checks pass and the two that fail stand in
signoff/pending (runs/r37_partition_signoff_excerpt.txt). Setup and hold pass in both modes at every corner (setup
+13.7 ps at SS on the port_rst crossing, hold +9.2 ps at FF), and so do rtl, equiv, crossings, constrained, power
(3.855 mW at SS), IR (0.369%, 2.32 mV), bench, coverage (97.30% of lines, 97.64% of branches), mutants (93.3% and
80.0%), gatesim, and, for the first time, drc (1,439 s) and lvs (90 s) on the GDS of the fixed stream
(runs/gds_stream_study.rst). runs/signoff.csv holds its 17 figures. The two misses::

   OPEN  electrical   slew/func/SS: 2 pins over; worst u_rx_fifo.entry[0][57]_reg/SI 0.3557 ns (at most 0.32),
                      eco_fixed_scan_in_1__21859/Y 0.3521 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 69.554 ps (at most 60), u_rx_fifo.entry[6][54]_reg/CLK; 21 of 5553 pins over

The first comes from the ECO's delay cell for ``scan_in[1]``, which stands beside the port on the north edge while
the chain's first register lies on the south edge. The second shows that the ECO's slew limit, taken from the
cells' own SS to TT ratio of 1.37, does not hold for leaf nets whose slew is mostly wire, and that the ECO reads the
slew before its own reroute. Neither was mended in this run, since any change of the partition changes its views,
and the top was already placed on them.

Before the whole run, drc and lvs of the partition ran alone of the other checks beside the top's clock-tree
stage and passed as well (lvs in 50 s, drc in 528 s).

Top: clock trees
----------------

core_clk and scan_clk now enter side by side on the north edge straight above the core clock mux (169.1 and
171.1 um), where core_clk entered at the north-east corner and scan_clk on the west edge up to run r36. Four trees
were built on one placement of the top (partition views of the first partition trial, 3 threads each) and read at
SS with the late derate on placement parasitics by flow/scripts/clock_stage.tcl, which reads run r36's shift-stage
database as 355.6 to 419.3 ps for core_clk at the top's registers, against 354.4 to 419.6 ps on its final layout:

====================================== ================== ================= ============== =================
Tree                                   core_clk, top      core_clk,         scan_clk, top  scan_clk,
                                       registers          partition pins    registers      partition pins
====================================== ================== ================= ============== =================
r36 (north-east pin, quarters at top)  355.6 to 419.3     249.5             412.2 to 483.3 121.3 to 159.1
A: pins above the mux, sixths at top   293.7 to 366.1     190.2             285.7 to 384.1 166.4
B: as A, eighths at top                274.9 to 364.4     190.2             266.9 to 384.1 166.4
C: pins and mux at the centre line,    300.3 to 363.1     179.7             285.9 to 348.7 168.8
   the mux above the banks
A2: as A, no delay before the          293.7 to 366.1     168.1             285.7 to 358.1 166.4
   partition pins, 3 on the APB branch
====================================== ================== ================= ============== =================

Above the leaves and branches of 12, the top of the tree now takes sixths of its area rather than quarters, which
takes one stage out (six below the mux rather than seven). The latest registers lie at the west and east ends of
the alignment band, about 260 um of wire from the pins in every variant, and none came under 350 ps; the centre
line gained 3 ps, and was not taken. A2 was built: the partition pins, no longer held back, put the partitions'
core_clk registers (149 to 207 ps inside, from their views) at about 317 to 375 ps, within 100 ps of the top's. On
the run's own placement the tree reads 297.1 to 367.4 ps at the top's registers and SRAMs for core_clk, 168.1 ps
at the partition pins, and 289.1 to 359.4 ps for scan_clk at the top's registers with 166.5 ps at the partition
pins. The partitions' own scan_clk path takes 170 to 247 ps (266 ps for the falling edge) from their views, against
the plan's 190 ps, so their registers take scan_clk at up to about 413 ps, over the 350 ps budget, and no trunk from
the north edge reaches the partition pins in the 103 ps that would leave.

The shift stage's first try repaired hold at 35 ps of margin and put 27,396 delay cells on the scan paths; it was
stopped, and the stage keeps 20 ps.

Top: shift stage and routing
----------------------------

====================== =========== ============ =========== =========== ========== =============================
Stage                  Setup WNS   Setup TNS    Hold WNS    Cells       SLVT       Note
====================== =========== ============ =========== =========== ========== =============================
global placement       -88.9       -969.6       -11.3       95,163      8.7%
placement              +13.4       0            -11.4       95,165      8.7%
clock tree             +12.7       0            +11.5       102,495     10.7%
shift (shift mode)     (5,021.6)   0            -26.0       117,745     9.3%       15,250 delay cells
global route           -160.8      -13,984.8    -14.3       117,745     9.3%       0 overflow, 24.14% of tracks
repair on global routes -7.3       -25.6        +15.0       118,226     9.2%
====================== =========== ============ =========== =========== ========== =============================

The shift stage found 15,835 endpoints under its 20 ps margin in shift mode, where run r36's stage inserted 1,131
delay cells at 15 ps; what the endpoints are was not broken down. It inserted 15,250 delay cells and stopped at -26.0 ps on ``u_apb_regs.count_ring[695]_reg/SI``, whose net it holds for functional setup, so
shift-mode hold still misses on the placed top; the stage's next form puts delay cells in front of such scan inputs
alone (prepared, not run). The global route's setup at SS read -160.8 ps before its repair, the worst path from
the downlink table into a reader's end register through cells of 220 to 295 ps of slew that the repair then
sizes. Detailed routing started at 10:14 with 61,023 violations after its first pass and 20,372 after its second
(45,914 and 12,373 in run r36), and had 249 left after its twelfth pass at 11:59, when the session ended and
stopped it. The route stage's global-route database (grouted.odb) is saved, so the stage can start again from it
(ROUTE_RESUME=1); nothing of the top after global routing was checked.

Changes for the next rebuild
----------------------------

The following went into the flow after run r37's top was placed, so the next rebuild of both levels carries them
and run r37's layout does not:

- The shift stage puts delay cells in front of each scan input still under its margin on a net that it holds for
  functional setup, in front of that input alone. Tried on run r37's clock-tree database: 44 cells, and the stage
  ends at +15.2 ps of shift-mode hold where it had stopped at -26.0 ps. Its first form read the endpoints' paths
  after the first insertion had left them stale, and stopped with an assertion in the timer.
- The partition's ECO puts its delay cells for the scan inputs at their loads rather than beside the ports, and
  enlarges tree cells above 60 ps of routed slew at SS (the TT limit itself), since leaf slew is mostly wire.
  Not run yet.
- The top's macros and partitions get placement halos (2 um round a bank, 1 um round a partition), which the
  floorplan check asks for. Not run yet.
