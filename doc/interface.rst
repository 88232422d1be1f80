Thames-FHM interface
====================

Thames-FHM is seen at its ports and through its APB registers. This document gives every port of the top level
``thames_fhm`` and of the partition ``ru_port``, the frame formats on each stream, the register map, and the
outcome wherever two requests can meet on one address or resource. Timing budgets are in the Thames-FHM plan.

Clocks and resets
-----------------

All clocks are asynchronous to each other.

============== ============ ===================================================================
Clock          Period       Use
============== ============ ===================================================================
core_clk       0.9697 ns    DU streams, buffers, combiner, register file, partition core logic
ru_rx_clk0..3  2.5597 ns    receive lane N, inside partition N only
ru_tx_clk      2.56 ns      transmit lanes of all four partitions
apb_clk        10 ns        APB slave
scan_clk       10 ns        scan shift (``scan_mode`` = 1)
============== ============ ===================================================================

============ ========================== ========================= ==============================================
Reset        Assertion                  Minimum length            Effect
============ ========================== ========================= ==============================================
core_rst_n   low, asynchronous          64 core_clk cycles        resets the top's core_clk logic, holds every
                                                                  port in reset, clears counters
apb_presetn  low, asynchronous          3 apb_clk cycles          resets the APB slave and the core side of the
                                                                  APB handshake
port_rst     internal, per port         48 core_clk cycles and 8  restarts one partition: core_clk logic
             (from port control)        rx_alive changes          synchronously, rx and tx domains through
                                                                  their own reset synchronizers
============ ========================== ========================= ==============================================

Both external resets are released through two-stage synchronizers. The minimum lengths cover the slowest clock that
each reset must clear, the synchronizer depth and the handshake that it must bring back to rest. During a reset no
port accepts a transfer: ``du_dl_tready`` is 0 during core reset, ``apb_pready`` answers with ``apb_pslverr`` while
the core side is not ready, and a partition in reset sends nothing on its lanes but idle blocks and nothing on
``ul_*``.

A port is restarted (``port_rst``) while core reset is active, when it loses block lock, when its recovered clock
stops (``rx_alive`` unchanged for 64 core_clk cycles), on a software restart, and while its ``PORT_CTRL.enable`` is 0.
``port_rst`` stays asserted for at least 48 core_clk cycles and until ``rx_alive`` has changed 8 times since it was
asserted, so a stopped recovered clock keeps the port in reset. After release ``link_up`` stays 0 until the receive
domain reports that its reset is done and a fresh block lock has been found. While a port is in reset or its link is
down, the downlink reader drops its copy of the current message and the combiner leaves the port out of its cell.

Top-level ports
---------------

================= ===== ===== ============ =========================================================
Port              Dir   Width Clock        Description
================= ===== ===== ============ =========================================================
core_clk          in    1                  main clock
ru_rx_clk0..3     in    1                  recovered clock of lane N
ru_tx_clk         in    1                  transmit clock
apb_clk           in    1                  APB clock
scan_clk          in    1                  scan shift clock
core_rst_n        in    1     async        core reset, active low
apb_presetn       in    1     async        APB reset, active low
du_dl_tdata       in    128   core_clk     downlink stream from the DU MAC
du_dl_tkeep       in    16    core_clk     byte enables
du_dl_tlast       in    1     core_clk     last beat of a frame
du_dl_tuser       in    1     core_clk     frame error flag, read on the last beat
du_dl_tvalid      in    1     core_clk
du_dl_tready      out   1     core_clk     1 whenever core reset is inactive
du_ul_tdata       out   128   core_clk     uplink stream to the DU MAC
du_ul_tkeep       out   16    core_clk
du_ul_tlast       out   1     core_clk
du_ul_tuser       out   1     core_clk     always 0
du_ul_tvalid      out   1     core_clk     never falls inside a message
du_ul_tready      in    1     core_clk
ru_rx_block0..3   in    66    ru_rx_clkN   receive 64b/66b blocks of lane N
ru_tx_block0..3   out   66    ru_tx_clk    transmit 64b/66b blocks of lane N
apb_psel          in    1     apb_clk
apb_penable       in    1     apb_clk
apb_pwrite        in    1     apb_clk
apb_paddr         in    16    apb_clk      byte address
apb_pwdata        in    32    apb_clk
apb_prdata        out   32    apb_clk
apb_pready        out   1     apb_clk
apb_pslverr       out   1     apb_clk
apb_irq           out   1     apb_clk      level interrupt
scan_mode         in    1     static       1 in shift mode
scan_en           in    1     scan_clk
scan_in           in    16    scan_clk     chain inputs
scan_out          out   16    scan_clk     chain outputs
================= ===== ===== ============ =========================================================

Scan chains by bit: 0 to 2 are the top's core_clk chains, 3 the top's apb_clk chain, 4 to 6 the core_clk, ru_rx_clk
and ru_tx_clk chains of ``u_port0``, 7 to 9 those of ``u_port1``, 10 to 12 of ``u_port2`` and 13 to 15 of
``u_port3``.

Partition ports
---------------

The partition ``ru_port`` is placed four times (``u_port0`` to ``u_port3``). Its lane pins are on its south edge,
all others on its north edge.

=================== ====== ===== ========== =========================================================
Port                Dir    Width Clock      Description
=================== ====== ===== ========== =========================================================
core_clk            in     1
scan_clk            in     1
scan_mode, scan_en  in     1
scan_in, scan_out   in/out 3     scan_clk   chain 0 core_clk, 1 ru_rx_clk, 2 ru_tx_clk
port_rst            in     1     core_clk   restart of the whole port
dl_data             in     128   core_clk   downlink word, frame byte 0 of the word in bits 7:0
dl_keep             in     16    core_clk   byte enables, contiguous from bit 0
dl_first            in     1     core_clk   first word of a frame
dl_last             in     1     core_clk   last word of a frame
dl_error            in     1     core_clk   with dl_last: end the frame with an inverted FCS
dl_valid            in     1     core_clk
dl_credit           out    1     core_clk   pulse: one word slot freed in the transmit path
ul_valid            out    1     core_clk
ul_kind             out    2     core_clk   beat type, see Uplink port bus
ul_data             out    72    core_clk
cfg_dst_mac         in     48    core_clk   destination MAC written into transmitted frames
cfg_src_mac         in     48    core_clk   source MAC written into transmitted frames
cfg_vlan_id         in     12    core_clk   VLAN ID written into transmitted frames
link_up             out    1     core_clk   block lock held and receive reset done
rx_alive            out    1     core_clk   ru_rx_clk divided by 8, synchronized
stat_rx_frame       out    1     core_clk   pulse per received frame
stat_rx_fcs_error   out    1     core_clk   pulse per received frame with a bad FCS
stat_rx_block_error out    1     core_clk   pulse per received block with an invalid sync header
stat_rx_format_drop out    1     core_clk   pulse per received message dropped for its format
stat_tx_frame       out    1     core_clk   pulse per transmitted frame
stat_tx_flagged     out    1     core_clk   pulse per frame sent with an inverted FCS
stat_tx_sof         out    1     core_clk   pulse when the block holding frame byte 0 enters the transmit FIFO
ru_rx_clk           in     1
ru_rx_block         in     66    ru_rx_clk
ru_tx_clk           in     1
ru_tx_block         out    66    ru_tx_clk  registered
=================== ====== ===== ========== =========================================================

Credits. After ``port_rst`` the downlink reader holds 16 credits for the port. It spends one for each word that it
sends, and each ``dl_credit`` pulse returns one. The partition's transmit FIFO has room for every word that the
credits allow, together with the start and terminate blocks of the frames that they carry.

Frame format
------------

On both AXI4-Stream interfaces frame byte 0 is in ``tdata[7:0]`` and byte k in ``tdata[8k+7:8k]``. ``tkeep`` is all
ones except on the last beat, where it is contiguous from bit 0. Neither stream carries an FCS.

Every eCPRI frame carries one VLAN tag. Multi-byte fields are big endian.

========== ===============================================================================
Bytes      Field
========== ===============================================================================
0 to 5     destination MAC
6 to 11    source MAC
12 to 13   TPID, 0x8100
14 to 15   TCI (VLAN ID in bits 11:0)
16 to 17   EtherType, 0xAEFE
18         eCPRI revision (bits 7:4, must be 1) and C bit (bit 0)
19         eCPRI message type (0, IQ data)
20 to 21   eCPRI payload size: bytes from byte 22 to the end of the message
22 to 23   ecpriPcid, the eAxC ID
24 to 25   ecpriSeqid
26         dataDirection (bit 7, 0 for uplink), payloadVersion (bits 6:4, 1), filterIndex (bits 3:0)
27         frameId
28 to 29   subframeId (15:12), slotId (11:6), symbolId (5:0)
30 to 33   sectionId (31:20), rb (19), symInc (18), startPrbu (17:8), numPrbu (7:0)
34         udCompHdr: udIqWidth (7:4), udCompMeth (3:0)
35         reserved
36 on      PRBs
========== ===============================================================================

A PRB in block floating point with 9-bit mantissas is 28 bytes: udCompParam with the exponent in bits 3:0, then
12 resource elements of a 9-bit I and a 9-bit Q, packed most significant bit first (RE 0 I, RE 0 Q, RE 1 I and so on).

On the lanes, ``ru_*_block[1:0]`` is the sync header, 2'b01 for a data block and 2'b10 for a control block, and
``ru_*_block[65:2]`` is the payload, bit 2 sent first. The payload is scrambled with x^58 + x^39 + 1 (self-synchronous) and coded as in IEEE 802.3
clause 49: start blocks 0x78 (lane 0) and 0x33 (lane 4), terminate blocks 0x87 to 0xFF after 0 to 7 data bytes,
idle 0x1E. The start block carries the preamble and SFD. The FCS is the IEEE 802.3 CRC-32, sent least significant
byte first. The transmitter leaves at least 12 idle characters between frames and starts every frame in lane 0; the
receiver accepts both start positions. The transmit scrambler runs on the read side of the transmit FIFO, so that the
idle blocks sent while the FIFO is empty stay in the scrambler's sequence. If the FIFO runs dry inside a frame, error
blocks are sent while it stays empty, and the rest of the frame and its terminate follow once words arrive. The
receiver discards such a frame, and the port still counts it in TX_FRAMES. A gap in ``du_dl_tvalid`` inside a DU frame
runs the FIFO dry only if it outlasts the lead that the reader has built over the lane up to that point, since the
reader forwards words about four times faster than the lane sends them.

A block written into an empty transmit FIFO reaches the lane after a fixed crossing. The write pointer seen by the
read side trails the write by 3 core_clk cycles, so that it also covers the FCS bytes, and then passes two
synchronizer stages, the read register and the scrambler's output register. The start block of a frame therefore
appears on ``ru_tx_block`` more than 3 core_clk plus 3 ru_tx_clk cycles and at most 3 core_clk plus 4 ru_tx_clk
cycles after the edge that writes frame byte 0 (10.6 to 13.1 ns), one ru_tx_clk cycle later if the first
synchronizer stage resolves late, and later still by the interframe gap if the previous frame has just ended.

On receive, a block with an invalid sync header or an unknown control type counts in RX_BLOCK_ERRORS while the link
is up. The invalid sync header that loses block lock (the 16th in a window of 64 blocks) does not count, nor do the
blocks received until the lock is regained, so a burst counts 15 plus its headers in the window before the one
that loses the lock, 15 to 30 in all. The windows are the lock machine's own spans of 64 blocks. A
frame with a bad FCS, or one cut by a start block, an idle block or the loss of lock, counts in RX_FCS_ERRORS and
ends its section with a frame error. The frame that a start block inside a frame begins is dropped as well, and
counts in RX_FRAMES but not in RX_FCS_ERRORS. A frame that ends after its section record has been sent but before
its last PRB ends its section with a frame error too, and counts in RX_FCS_ERRORS only if its FCS is bad. A frame
that ends before byte 34 (udCompHdr) counts in RX_FORMAT_DROPS, and in RX_FCS_ERRORS as well if its FCS is bad.
Bytes after the last PRB are ignored.

Downlink
--------

The top accepts one DU word in every cycle outside core reset. Each frame is classified from its first two words.

============================================ ===================== ======================
Condition                                    Outcome               Counter
============================================ ===================== ======================
TPID, EtherType, revision or message type    frame dropped         DL_DROP_FORMAT
wrong, or frame shorter than 24 bytes
eAxC ID in no valid table entry, the         frame dropped         DL_DROP_UNKNOWN
entry's cell has no port, or dl_enable = 0
pool lacks the pages for the frame           frame dropped         DL_DROP_FULL
accepted                                     buffered              DL_FRAMES
============================================ ===================== ======================

The expected length of a frame is L = max(22 + payload size, 60) bytes, since a frame shorter than 60 bytes before
its FCS is padded by its sender. The frame takes ceil(L / 256) pages of 16 words. Padding is forwarded as frame data.
A frame that ends anywhere but at byte L, or whose last beat has ``du_dl_tuser`` = 1, is flagged: it is forwarded up
to its real end (a frame longer than L is cut at L), every port of its cell ends it with the inverse of its correct
FCS, and DL_FLAGGED counts it.

The reader of each cell sends the cell's messages in arrival order, each word once to every port of the cell's
active set, one word per cycle at most, and only while every port of that set holds a credit. The active set is
taken at the start of each message from the cell mask, ``link_up`` and the port resets. A port that goes down inside
a message leaves it at once, and a port that comes up, or is added to the cell, joins at the next message start.
That message starts only when every port of its set holds all its credits, so that the joining port builds the same
lead over its lane as a port that was idle. A port moved to another cell joins the new cell's reader only after the
old cell's message to it has ended. Before transmission each port writes its own destination MAC, source MAC and
VLAN ID into the frame, which keeps its length.

The downlink latency is counted in core_clk cycles from the cycle in which word 0 of a frame is accepted
(``du_dl_tvalid`` and ``du_dl_tready`` high) to the edge that writes the block holding frame byte 0 into the port's
transmit FIFO, the accepting edge counting as the first. Without contention, and with word 1 in the cycle after word 0, it is 11 cycles, against a limit of 12. A gap
between words 0 and 1 adds its length, because the lookup needs word 1. Word 0 of every message lies in bank 0 and is
read there at the sixth edge. The message meets contention when an earlier message still holds its cell's reader,
another cell's reader or the port's credits at that read, or when the writer writes another message's word into
bank 0 in its cycle (see Concurrent requests).
Each port's last and largest latency are readable in DL_LATENCY.

Uplink
------

Each port checks every received frame and forwards the sections of eCPRI IQ messages in block floating point with
9-bit mantissas. A message is dropped whole at the port, and counted in RX_FORMAT_DROPS, if its TPID, EtherType,
revision or message type is wrong, its dataDirection is not uplink, its udCompMeth is not 1 or its udIqWidth not 9,
its numPrbu is 0, or its payload size is not 14 + 28 x numPrbu (one section per uplink message). payloadVersion is
not checked.

Uplink port bus
~~~~~~~~~~~~~~~

======= ============== ===================================================================================
ul_kind Beat           ul_data
======= ============== ===================================================================================
0       section record [71:56] eAxC ID, [55:48] frameId, [47:44] subframeId, [43:38] slotId, [37:32] symbolId,
                       [31:20] sectionId, [19:10] startPrbu, [9:2] numPrbu, [1:0] 0
1       PRB word w     [59:58] w, [57:54] exponent, [53:36] RE 3w, [35:18] RE 3w+1, [17:0] RE 3w+2; each RE is
                       I in its upper 9 bits and Q in its lower 9; [71:60] 0. Four words per PRB, PRBs in order
2       section end    the frame's FCS was good
3       frame error    the FCS was bad or the frame was cut; its PRBs still in the banks are discarded
======= ============== ===================================================================================

Alignment and combining
~~~~~~~~~~~~~~~~~~~~~~~

Each port has 16 section entries and 128 PRBs of bank space in pages of 4 PRBs. A section whose record finds no free
entry or page is dropped whole, and a section that runs out of pages loses its remaining PRBs; both count in
UL_SECTION_DROP. A section whose record or PRB word finds the port's input buffer full is discarded as after a
frame error and counts in UL_SECTION_DROP as well. The buffer holds eight beats, which covers the longest wait for
the eAxC lookup with all four ports asking. A section whose eAxC ID is in no valid table entry, whose cell has uplink disabled or does not
hold the port, or that arrives while CTRL.ul_enable is 0, is dropped and counted alike. A frame error discards the
port's open section, and a port reset or ``link_up`` = 0 every section of the port, ended or not. Their pages are
freed, and UL_FCS_DISCARD counts the frame errors.

A PRB's tag is (eAxC, frame, subframe, slot, symbol, PRB number). Tags compare by frame modulo 256 (b is later than
a if b.frame − a.frame mod 256 lies in 1 to 127), then by subframe, slot, symbol and PRB number. The active ports of
a cell are those in its mask with ``link_up`` = 1 and not in reset. A tag is combined once no active port holds an
earlier pending PRB of the same eAxC and every active port either holds the tag or is missing for it. A port that
holds the tag is never missing for it. A port is missing for a tag when a section of the same eAxC whose FCS has
been found good holds a later tag, or when the tag's window has expired: UL_WINDOW cycles after the arrival of the
earliest copy. Arrival is stamped per page and renewed by each PRB written into the page, so the window of a PRB is
never shorter than UL_WINDOW; a sweep that visits each page every 32 cycles marks expired pages. Missing ports count
as zero, and UL_MISSING counts each PRB combined with a port missing. A PRB whose tag is not later than the last tag
combined for its eAxC is discarded and counted in UL_LATE.

Each component is decompressed as its signed 9-bit mantissa shifted left by the PRB's exponent. The components of
the holding ports are summed and saturated to signed 16 bits. The new exponent is the smallest e from 0 to 7 for
which every sum shifted right arithmetically by e lies in −256 to 255, and each mantissa is the sum shifted so.
The combiner's lanes take ceil(24 / ``COMBINER_LANES``) cycles per PRB, for one cell's PRBs as for all cells
together, so at most floor(9.24 / that) cells may have uplink enabled. At 6 and 8 lanes the matcher keeps that rate
on consecutive PRBs of one eAxC while every active port of the cell holds a section of it; a PRB that is combined
without a port, or only once its window has expired, takes about 4 cycles. Each message holds a fill buffer until
it is copied to the send buffer, about 19 cycles after its last PRB. At 4 lanes there is one fill buffer, so a
cell's next message waits for that copy and messages of 1 to 3 PRBs take about 19 cycles each. At 6 and 8 lanes the
fill buffers are shared between the cells, and closed messages are copied in the order in which they closed.

Uplink messages
~~~~~~~~~~~~~~~

Each uplink cell fills a message buffer of its own, and one send buffer feeds ``du_ul``. A message holds 1 to 8
consecutive PRBs of one section. It closes at 8 PRBs, at the last PRB of its section, when the cell's next combined
PRB does not continue it, or when 64 cycles pass without a PRB for the cell. Where the ports cut the same PRBs into
sections differently, a message follows the section of the lowest-numbered port that holds its first PRB: it
carries that sectionId and closes at that section's last PRB. It is sent whole, with
``du_ul_tvalid`` high from its first beat to its last.

=========== ====================================================================
Bytes       Content
=========== ====================================================================
0 to 15     UL_DA, UL_SA, TPID 0x8100, UL_TCI
16 to 21    EtherType 0xAEFE, revision 1, type 0, payload size 14 + 28n
22 to 25    eAxC ID; ecpriSeqid = per-eAxC 8-bit count in 15:8, E bit 7 = 1
26 to 29    0x10, frameId, subframeId, slotId, symbolId of the tag
30 to 33    sectionId, rb 0, symInc 0, startPrbu of the first PRB, numPrbu n
34 to 35    0x91, 0x00
36 on       n PRBs
=========== ====================================================================

The per-eAxC sequence count starts at 0 after core reset and, with the last tag combined for the eAxC, starts anew
when an EAXC entry is written with an ID that it did not hold. Messages of different eAxCs may leave in any interleaving.

Registers
---------

The APB slave decodes a 16-bit byte address, word aligned. An address whose bits 1:0 are not 0 is unmapped. An
access to an unmapped address completes with ``apb_pslverr`` = 1 and reads 0, and so does a write to a read-only
register, which changes nothing.

=============== ================ ====== =================================================================
Offset          Register         Access Fields
=============== ================ ====== =================================================================
0x000           ID               RO     0x54464D01
0x004           CTRL             RW     0 dl_enable, 1 ul_enable (reset 0)
0x008           UL_WINDOW        RW     15:0 window in core_clk cycles, reset 1100; a write below 1032 is
                                        refused, and a value above 4064 acts as 4064 and reads back as
                                        written
0x00C           IRQ_STATUS       RW1C   3:0 link change of port N, 4 a drop counter advanced
0x010           IRQ_ENABLE       RW     as IRQ_STATUS; ``apb_irq`` = OR of status and enable
0x014           UL_DA_LO         RW     DU MAC bytes 2 to 5 (31:24 byte 2)
0x018           UL_DA_HI         RW     15:0 DU MAC bytes 0 and 1 (15:8 byte 0)
0x01C           UL_SA_LO         RW     source MAC of uplink messages, bytes 2 to 5
0x020           UL_SA_HI         RW     bytes 0 and 1
0x024           UL_TCI           RW     15:0 VLAN TCI of uplink messages
0x040 + 4c      CELL_MASK c      RW     3:0 port mask of cell c, 8 uplink enable
0x080 + 4i      EAXC i           RW     31 valid, 17:16 cell, 15:0 eAxC ID (i = 0 to 31)
0x100 + 32p     PORT_CTRL p      RW     0 enable (reset 0), 1 restart (write 1; reads 0)
0x104 + 32p     PORT_STATUS p    RO     0 link_up, 1 in reset, 2 recovered clock alive
0x108 + 32p     PORT_DA_LO p     RW     destination MAC bytes 2 to 5 for port p
0x10C + 32p     PORT_DA_HI p     RW     bytes 0 and 1
0x110 + 32p     PORT_SA_LO p     RW     source MAC bytes 2 to 5 for port p
0x114 + 32p     PORT_SA_HI p     RW     bytes 0 and 1
0x118 + 32p     PORT_VLAN p      RW     11:0 VLAN ID for port p
0x11C + 32p     DL_LATENCY p     RO     7:0 last downlink latency, 15:8 largest since core reset; both
                                        fields saturate at 255
0x200           DL_FRAMES        RO     frames accepted into the buffer
0x204           DL_DROP_FORMAT   RO
0x208           DL_DROP_UNKNOWN  RO
0x20C           DL_DROP_FULL     RO
0x210           DL_FLAGGED       RO
0x214           UL_MESSAGES      RO     messages sent on du_ul
0x218           UL_MISSING       RO
0x21C           UL_LATE          RO
0x220           UL_SECTION_DROP  RO
0x224           UL_FCS_DISCARD   RO     frame errors that discarded an open section
0x300 + 32p     RX_FRAMES p      RO     every frame delimited on the lane, bad or dropped ones too
0x304 + 32p     RX_FCS_ERRORS p  RO
0x308 + 32p     RX_BLOCK_ERRORS  RO     blocks with an invalid sync header while locked
0x30C + 32p     RX_FORMAT_DROPS  RO
0x310 + 32p     TX_FRAMES p      RO     counted when the frame's last word enters the transmit FIFO
0x314 + 32p     TX_FLAGGED p     RO     flagged frames, counted at the same point
0x318 + 32p     LINK_DROPS p     RO     loss of block lock or a stopped recovered clock; a software restart
                                        or enable = 0 does not count
=============== ================ ====== =================================================================

IRQ_STATUS bit 4 is set when DL_DROP_FORMAT, DL_DROP_UNKNOWN, DL_DROP_FULL, UL_SECTION_DROP, or any port's
RX_FORMAT_DROPS or LINK_DROPS advances.

A refused write completes with ``apb_pslverr`` = 1 and leaves the register unchanged. Writes are refused when a cell
mask would share a port with another cell, when uplink would be enabled on more cells than the combiner carries,
when two valid eAxC entries would hold one ID, and when UL_WINDOW would fall below 1032 cycles (1.0 us).
Counters are 32 bits wide, wrap, and are cleared only by core reset.

Concurrent requests
-------------------

===================================================== ==================================================================
Requests that meet                                    Outcome
===================================================== ==================================================================
counter read in a cycle in which it counts            the value read holds every event up to the cycle before the read
                                                      executes in core_clk; the event of that cycle shows in the next read
register written during traffic                       the write takes effect in the cycle after it executes; a lookup,
                                                      message start or combine that comes later uses the new value
eAxC entry written while its frame is classified      a frame whose lookup cycle precedes the write keeps the old entry
cell mask written inside a message                    applies from the cell's next message start; a port taken out
                                                      receives the message to its end, unless the message is still
                                                      waiting for another cell's message to that port to end, in
                                                      which case the port receives none of it and the message goes
                                                      to the cell's other ports
DU writer and a reader on one bank                    the writer has priority; the reader waits one cycle
two cells' readers on one bank                        the turn rotates every cycle; the other reader waits
combiner and a port's writer on one bank              the combiner has priority; the writer's buffer holds the word
one tag delivered by several ports                    combined once; a later copy is discarded (UL_LATE)
cell's uplink disabled while copies are held          each copy is discarded when its own port offers it; a cell
                                                      enabled again within the window can send a PRB without a copy
                                                      that was delivered whole, counted in UL_MISSING
CTRL.ul_enable, cell mask or eAxC entry written       copies already held are combined as held: the entry's present
                                                      cell takes them, and its mask names the ports that must hold or
                                                      be missing; a copy of a port outside that mask is still summed
eAxC entry written with a new ID, old copies held     copies of the old ID still held, and messages combined from them
                                                      and not yet in the send buffer, are discarded without a count; a
                                                      message already in the send buffer leaves under the old ID with
                                                      the old count. The new ID's PRBs wait for the old copies ahead of
                                                      them on each port and leave with counts from 0
two cells' PRBs ready in one cycle                    taken in turn; the order is free
two uplink messages of different eAxCs ready at once  sent one after the other; the order is free
===================================================== ==================================================================

APB handshake across clocks
---------------------------

Each access toggles a request in apb_clk, which the core side sees through a synchronizer, executes, and answers by
toggling an acknowledge. Address, write data and direction are held in apb_clk until the acknowledge; read data is
held in core_clk. A core-ready level, synchronized into apb_clk, is low while the core side is in reset or has not
yet taken the request phase. While it is low the APB side completes every access with ``apb_pslverr`` = 1 and
toggles nothing, so no access hangs.

============================= =========================================================================
Reset                         Handshake outcome
============================= =========================================================================
core_rst_n alone              the core side takes the synchronized request phase as its acknowledge phase
                              when it leaves reset, so no access is repeated or invented; an access in
                              flight completes with ``apb_pslverr`` = 1
apb_presetn alone             both phases return to 0, the core side through its own reset synchronizer;
                              while apb_presetn is held the core starts no access
both together                 both phases return to 0
============================= =========================================================================
