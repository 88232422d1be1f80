Thames-FHM plan
===============

Thames-FHM joins one 100G DU link to four 25G RU ports of shared radio cells. Downlink eCPRI IQ messages from the DU
are classified by eAxC ID, buffered once and copied to every RU port of their cell, where each port rewrites the
header, appends the FCS and encodes the frame for its lane. Uplink messages from the RU ports are aligned by tag,
their PRBs decompressed, summed with saturation and recompressed, and one combined message per PRB group goes to the
DU. The core runs at 1.03125 GHz on ASAP7. The ports and registers are specified in the Thames-FHM interface.

Levels
------

============ =========== ========= ================= ================== ==========================================
Level        Module      Copies    Cells (planned)   Die area (at most) Memories
============ =========== ========= ================= ================== ==========================================
top          thames_fhm  1         98,000            74,230 um2         4 x fakeram_256x128, 8 x fakeram_256x64
partition    ru_port     4         22,000 each       6,430 um2          none (FIFOs are flip-flops)
============ =========== ========= ================= ================== ==========================================

``COMBINER_LANES`` in ``thames_pkg`` (4 to 8) sets the combiner width, and with it the top's size. It is
set to 4, the setting nearest the first estimate: the first synthesis gave 95,500, 101,600 and 112,500 top cells
at 4, 6 and 8 lanes. No setting came near the first estimate of 19,000 cells, because the top holds about 23,000
flip-flops by this plan (the per-port section tables and page lists, the framer's buffers and the register file),
each mapped to a flop and an inverter. The planned size of the top is therefore about 98,000 cells, and the
specification's cell limit of the top (196,000) follows it. The partition has no sizing parameter.

The die areas are those of the outlines as built: the partition's 56.70 x 113.40 um (6,429.8 um2, 57.5% utilization
at the floorplan, against the 58% of the specification) and the top's 289.98 x 255.96 um (74,223.3 um2), whose
derivation is in the floorplan section. The synthesis keeps every register of the RTL as a flop of its own (no
merging of equal registers, no widening of small arrays), so that the netlist compares with the RTL register by
register. It gives 21,353 partition cells (5,553 flops) and 96,264 top cells (23,513 flops) on the RTL of the
freeze, against 21,192 and 97,728 with the stock synthesis script (Yosys cell counts, partitions as black boxes).

Top units
~~~~~~~~~

============== ============================================================================================
Unit           Function
============== ============================================================================================
du_ingress     input register of the DU stream
dl_classifier  eAxC lookup in a 32-entry table from words 0 and 1, drop rules, message descriptor with the
               real end, tuser and length mismatch
dl_buffer      four 256 x 128 banks, word-interleaved, 64 pages of 16 words on a free list
dl_reader      one per cell, cut-through behind the writer, credit flow control to the cell's ports
dl_crossbar    bank output registers to the four partition input registers through a 4:1 select per port
ul_align       per port two 256 x 64 banks (even and odd words), 16 section entries, pages of 4 PRBs
ul_combiner    ``COMBINER_LANES`` lanes of decompress, saturating sum and recompression
ul_framer      a filling buffer per uplink cell and a shared send buffer; messages of up to 8 PRBs
port_ctrl      link status, port resets and the recovered-clock watchdog, cell masks, latency monitor
apb_regs       APB3 slave in apb_clk, register file in core_clk, toggle handshake between them
============== ============================================================================================

Partition units
~~~~~~~~~~~~~~~

========== ========================= ==============================================================
Unit       Clock                     Function
========== ========================= ==============================================================
rx_fifo    ru_rx_clk to core_clk     66-bit block FIFO, Gray pointers
rx_lock    ru_rx_clk                 block lock on sync headers, clock-alive divider
rx_decode  core_clk                  descrambler, 64b/66b decode to a byte stream
rx_parse   core_clk                  FCS check, Ethernet, eCPRI and O-RAN headers, section record
ul_unpack  core_clk                  28-byte PRBs into four words of three REs
tx_rewrite core_clk                  destination MAC, source MAC and VLAN ID in place
tx_fcs     core_clk                  CRC-32 beside the data path, inverted for a flagged frame
tx_encode  core_clk                  64b/66b encode, start and terminate blocks
tx_fifo    core_clk to ru_tx_clk     block FIFO, Gray pointers, idle blocks when empty, scrambler
========== ========================= ==============================================================

Main sizes
----------

Downlink pool. Four banks of 256 words of 16 bytes hold 16,384 bytes, which is 1.31 us of DU traffic at 100 Gb/s.
Pages of 16 words (256 bytes) give 64 pages, so a 9,000-byte message takes 36 pages and a 1,500-byte one 6. A page
is freed as soon as the cell's reader has read it, so a long message of one cell never holds pages that another
cell has already sent.

Uplink banks. A 25G port carries 3.125 GB/s of frame data, so a 28-byte PRB arrives every 8.96 ns, or every 9.24
core cycles. Each port's two 256 x 64 banks hold 512 words of three REs and an exponent, which is 128 PRBs or
1.15 us of one port. The alignment window must cover 1.0 us of skew between ports, which leaves 16 PRBs of room for
page rounding and the combiner's read-ahead.

Section entries. A section of n PRBs occupies an RU lane for (28n + 60) bytes, counting 36 bytes of headers, the
FCS and 20 bytes of preamble and gap. For 8-PRB sections that is 91 ns, so 1.0 us of skew holds 11 sections plus
the one being written. Sixteen entries per port keep the full window for sections of 6 PRBs or more; shorter
sections are still combined but the window then shrinks to 16 sections.

Combiner. A PRB has 24 components. With ``COMBINER_LANES`` lanes the combiner needs ceil(24 / lanes) cycles per
PRB: 4 at 6 lanes, 6 at 4, 3 at 8. A port delivers a PRB every 9.24 cycles, so the number of cells with uplink is
at most floor(9.24 / cycles per PRB): two at 6 lanes, one at 4 and three at 8. Port control refuses other masks.

Uplink message. A message of n PRBs is 36 + 28n bytes; 8 PRBs take 260 bytes or 17 beats of ``du_ul``, about
2.1 beats per PRB, well below the combiner's 4 cycles per PRB.

Downlink latency
----------------

The limit is 12 core_clk cycles from the DU word accepted to the write into the RU transmit FIFO of the block that
carries that word's first byte, without contention. The route has these registers, and none may be added.

==== ====================================================
Edge Event
==== ====================================================
1    word 0 in the ingress register
2    word 1 in the ingress register, word 0 in the bank input register
3    table lookup registered, word 0 written
4    descriptor at the cell reader
5    read address in the bank input register
6    bank read
7    bank output register
8    crossbar, partition input register
9    header rewrite
10   encode
11   transmit FIFO write
==== ====================================================

One cycle remains in reserve. The crossbar path runs about 150 um from a bank output register through the 4:1
select to the farthest partition input register and fits one cycle with repeaters. The FCS is computed beside the
data from edge 9 on, and its bytes follow the last word one cycle later, which does not touch the first byte's
latency.

Clocks
------

============== ============ ================================ =========================================
Clock          Period       Registers                        Source
============== ============ ================================ =========================================
core_clk       0.9697 ns    top and every partition          fronthaul PLL
ru_rx_clkN     2.5597 ns    partition N only                 recovered clock of lane N (2.56 ns less
                                                             100 ppm)
ru_tx_clk      2.56 ns      every partition                  transmit PLL
apb_clk        10 ns        top only                         APB host
scan_clk       10 ns        every level in shift mode        tester
============== ============ ================================ =========================================

All clocks are asynchronous to each other. There are two modes. In ``func`` the functional clocks run and
``scan_mode`` is 0. In ``shift`` ``scan_mode`` and ``scan_en`` are 1 and every register is clocked by scan_clk
through a clock mux at the root of its domain. Each level muxes its own domains, so a partition receives raw
core_clk, ru_rx_clk, ru_tx_clk and scan_clk, and scan_clk reaches the partitions' registers over its own trunk
and the partitions' own muxes, not through the core_clk tree. A partition's Liberty view therefore carries checks
against scan_clk and against its functional clock pins, and shows no mux. The top's constraints select in each
mode the partition clock pins that the partitions' muxes pass, by disabling the view's arcs from the other pins
(scan_clk in ``func``, core_clk, ru_rx_clk and ru_tx_clk in ``shift``), and sign-off defines in each mode only
the clocks that run in it. Flat timing of both levels, which sees the muxes, checks this in both modes. Scan
chains stay inside one clock domain and never end on a synchronizer's first stage. Functional registers have synchronous resets. The only flops with an asynchronous clear
are the reset synchronizers, which stay off the chains and are held inactive in shift mode.

Clock-tree budgets
~~~~~~~~~~~~~~~~~~

============== =================================================== ==============================
Clock          Insertion at registers                              Skew
============== =================================================== ==============================
core_clk       at most 350 ps at top registers and SRAMs; the      100 ps across the hierarchy
               partition pins timed so that the partitions'
               registers stay within 100 ps of the top's (at most
               450 ps, inside the 600 ps allowance), at most
               250 ps from a partition pin to its registers
ru_rx_clkN     at most 350 ps, inside partition N                  80 ps
ru_tx_clk      at most 350 ps, through the south-strip trunk       80 ps across all four partitions
apb_clk        at most 350 ps                                      not constrained
scan_clk       at most 350 ps at every register and SRAM of both   the partitions' registers
               levels, in ``shift``; at most about 150 ps to each  balanced with the top's
               partition pin, since the partition's own scan path  registers that they exchange
               takes about 190 ps                                  data with
============== =================================================== ==============================

Every insertion target applies at SS with the 5% late derate. The partition's pin-to-register budget of 250 ps is
written into its clock file, because its Liberty fixes that latency for the top. Balancing scan_clk across the
boundary holds the shift paths between the levels without chains of delay cells.

Crossings
~~~~~~~~~

================================================ ==============================================================
Crossing                                         Scheme
================================================ ==============================================================
rx_fifo and tx_fifo pointers (4 Gray buses       two-stage synchronizer; at most 800 ps to the first stage and
per partition)                                   200 ps bit to bit
FIFO words                                       qualified by the synchronized pointers
block lock, reset done, clock-alive divider      synchronizer
port_rst into the ru_rx_clk and ru_tx_clk        reset synchronizer
domains
APB request, acknowledge, core-ready, irq        synchronizer; address, data and direction qualified
core_rst_n, apb_presetn                          reset synchronizer
scan_mode                                        static
================================================ ==============================================================

Every crossing and asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` of at most 0.8 ns with
its hold check removed.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 1 wide to 2 high at 58% starting utilization. The starting cell area includes the scan
flops, ties and taps of the floorplan (3,591 um2, 12.7% above the synthesized netlist), which gives a die of 56.70 x
113.40 um and a core of 55.62 x 111.24 um on the site and row grid. Lane pins and the two port clocks are on the south edge, core-side pins on the
north edge. The port clock domains and both FIFOs lie along the south edge with core_clk logic north of them, so
data runs straight up and down. The partition routes to M6.

Top
~~~

The top die is 289.98 x 255.96 um. Its width holds the partition row (4 x 56.70 um and three 12 um channels) with
the lane pins below it, and its height holds the partitions 5.4 um above the south edge, a band of 20 um for the
alignment write registers and the wires to the partitions' north pins, the macro band of two 256 x 64 banks
stacked (138.8 to 223.8 um) and a north band for the DU side. The 14,995 um2 of top cells of the first synthesis
fill about 45% of the rows outside macros and partitions. No logic stands between the partitions, in the
margins west and east of the row or in the strip south of it, where a cell could reach the rest of the top only
through the band or on M7. Soft placement blockages cover all three, so that repeaters, the lane ports' buffers
and the ru_tx_clk trunk can still stand there. The strip had none up to run r35, whose placement put 325
registers and 1,180 other cells in it.

The band was 9 um (a die of 289.98 x 245.16 um) up to run r32. The partitions block M2 to M6 and M7 runs
vertical, so every horizontal wire to a partition's north pins runs in the band; after six passes of detailed
routing, 4,952 of the router's 7,720 remaining violations lay there, and 2,772 beside the north-east corner of
partition 3, where placement had packed logic into the east margin. The band took 10.8 um more (40 rows, two
strap pitches and a whole number of M4 tracks, so that the banks' pins stay on their tracks) from run r33.

======================= ==================================================================================
Region                  Contents
======================= ==================================================================================
south strip, 5 um       routing only: the ru_tx_clk trunk to the four partitions' south pins, lane nets
partition row           u_port0 to u_port3 west to east, channels of 12 um at most
band above partitions   ul_align write registers and credit returns, each above its own partition
macro band              each port's two 256 x 64 banks stacked above that port with their output
                        registers; the four 256 x 128 banks in the centre with the readers, their output
                        registers, the crossbar and the combiner between them
north                   du_ingress, dl_classifier, ul_framer near the DU pins; apb_regs in the north-west
======================= ==================================================================================

DU pins, core_clk and scan_clk are on the north edge; APB, resets and the other test pins on the west; each
port's lane pins and ``ru_rx_clkN`` on the south edge below that port; ``ru_tx_clk`` on the south edge in the
middle channel. core_clk and scan_clk enter side by side near the middle of the north edge (at 169.1 and 171.1 um),
straight above the core clock mux,
which stands in the logic channel of the east downlink pair (169.7 um). Each reaches the four partitions'
north-edge clock pins through two corner buffers at the mux's height, in the logic channels west of the port 1
banks and east of the port 2 banks, and a node in the band above each pair of pins, so that its wires cross the
banks on M6 and keep out of the band, which carries the downlink crossbar, but for the last 35 um to each pin.
core_clk reaches the mux through a buffer above it; scan_clk drives the mux and its corners from its pin buffer and
has a branch west to the APB clock mux. Below each mux every branch buffer stands at the point of its loads' box
nearest its driver, so that each path runs straight towards its leaf, and subtrees that the balancing leaves early
are held back by delay buffers, each taken out again where it puts its subtree past the latest register. The layout
of run r46, which is the one handed over, was built before these trunks and branches: both of its trunks split for
the partitions at one hub in the band under the east downlink banks, and its branch buffers stand at the centres
of their loads.
Each of the 296 DU pins has a slot of its own between 40 and 246 um on the north edge (0.66 um apart), leaving
10 um free for the two clock pins, the downlink and uplink bits interleaved and each byte's keep bits after their
data, with the handshake in the middle. Pins are placed before any cell, so without the slots the pin placer
packed the DU pins into the middle of the edge, where they and their port buffers left most of the router's
violations of run r33. Macros face
their pin edges to a logic channel in mirrored pairs. With the crossbar and combiner in the centre, half as many
wires cross any vertical line as with them at one end. The top routes to M7 and keeps a third of the M7 tracks free
for the chip's SerDes reference and PLL routes.

SRAM timing
-----------

The kit's SRAM views are at the typical corner only, with a flat 218 ps access. Paths from a bank are designed for
about 320 ps at SS (the kit's SS to TT ratio for a flip-flop), every bank's read data is registered beside the bank,
and every timing figure that rests on an SRAM view is an estimate.

Power
-----

Rails are on M1 and M2 at both levels. The partition's straps are on M5 and M6. The top's are on M5, M8 and M9,
and it uses M6 and M7 for vias and, over the partitions, for short straps, keeping M7 bands free for the chip (the
integration notes, Routing over the core). Each rail has an M8 strap of 0.49 um and an M9 strap of 1.6 um every
5.4 um, and M5 straps of 0.12 um every 6.144 um, the pitch of the M7 bands, with a second M5 pair in every other
gap between the bands. Over a partition the top's M8 straps cover the partition's M6 pin straps at the same pitch,
each rail's strap widened on its own side of the 0.096 um gap, and M7 straps of the partition's own grid join
them.

The static IR-drop limit of 3% of 0.63 V (18.9 mV) is shared as 1% (6.3 mV) inside a partition and 2% (12.6 mV) at
the top, since the drops add. The top is fed at the hub's bumps above the core, each rail's bumps 50 um apart in
both directions: VDD at (20 + 50i, 20 + 50j) um and VSS half a pitch away at (45 + 50i, 45 + 50j) um, 30 and 25
bumps over the die. Each bump's 16 um pad feeds the rail's M9 straps under it, and sign-off's IR check takes three
points on each of those straps as the rail's sources (signoff/thames_fhm.bumps.toml, written by
flow/scripts/bump_sources.py). Macro power is 2.0 mW per 256 x 128 bank and 1.2 mW per 256 x 64 bank, 12.8 mW for
the twelve.

Up to run r35 the IR check fed each rail over every M9 strap, which spreads the current more evenly than bumps
can. Run r35's layout dropped 2.045% (12.9 mV) on VSS so, and 3.445% (21.7 mV) fed at the bumps, where by an
estimate from the check's segment currents M8 took a quarter of the grid's resistive loss and M9 a fifth. The M8 and M9 straps above were widened and doubled from run
r36 for that reason. Clock buffers also keep away from the ends of rows beside a macro, whose rails are fed from
one side only, since the worst points of run r35 were clock buffers there (the clock tree script).

Flow
----

A Tcl flow library (synthesis, floorplan, power grid, placement, scan, clock tree, routing, finishing, views) is
shared by both levels, and each level has its own setup, floorplan, clock and ECO files. Make runs the stages in
order and saves a database after each. The partition is built once; its LEF, Liberty for each corner, GDS and
netlist are placed four times at the top. A script times both levels flat. Sign-off runs at each level with the
specification's limits.

The flow's stages time functional mode. In shift mode every register takes scan_clk through the mux at its
domain's root, so paths between domains, which functional mode bounds as crossings without a hold check, are held
against the skew between the domains' trees. After its clock trees the top therefore has a shift stage of two
sessions, since one session cannot read the shift constraints over the functional ones: the first lists the
endpoints with under 300 ps of functional setup slack, and the second repairs shift-mode hold on every other
endpoint. Like the flat timing, the second session holds the clock mux selects rather than scan_mode and leaves
scan_en free, since OpenSTA passes no clock edge through a clock gate whose test enable is held, and the registers
behind the gates would go untimed. The APB domain's tree is four stages deep and the core's eight, so in shift mode
the APB registers would be clocked about 200 ps before the core's; a chain of buffers on the scan_clk branch into
the APB clock mux, which functional mode does not pass, holds them back to the core's median. The partition's
shift-mode paths are repaired in its ECO stage.

The partition's ECO stage repairs its routed database and routes every net again. At the top that would take as
long as the detailed route itself, and the routed top goes to the final stage as it is. The flow library also
holds an incremental ECO, which reads an extraction made in a session of its own, sizes and buffers the setup
paths, puts delay cells in front of hold endpoints, legalises only the new and resized cells and routes again only
the nets on them. The detailed router writes a wire that crosses the edge of one of its workers as two wires, and
where that cut lies inside a pin of the same net, the first pass of an incremental route stops at the pin
(DRT-1231), so those nets are routed again as well. On run r36's routed top it added 19 hold cells and routed
clean in 43 minutes on four threads; no level uses it yet.
