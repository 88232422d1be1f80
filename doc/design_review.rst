Thames-FHM design review
========================

The plan was reviewed before design work by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken into the plan, and the test or run that covers it. The status after the table says
which of these tests and runs exist and what they showed.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 3 22 32 7 24 12

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Downlink pool freed only by whole messages in arrival order
     - Cell A holds a 9,000-byte message for about 2,980 cycles; cell B's 1,500-byte messages behind it cannot be
       freed, and the fifth is dropped with 85 words free.
     - serious
     - A pool of 64 pages of 16 words with a free list; a page returns once its cell's reader has read it.
     - bench run ``dl_pool``
   * - 2
     - Uplink section headers never reach the framer
     - numPrbu is known only at section end, 980 cycles after the header must be sent.
     - serious
     - The port sends a section record at section start; ``ul_align`` keeps it beside the tag.
     - every uplink message's header compared with the model in the bench
   * - 3
     - One open uplink message is paced by the port rate
     - ``du_ul_tvalid`` drops three cycles in four inside a frame, and a second cell's heads expire.
     - serious
     - Messages of at most 8 PRBs, each built whole before its first beat.
     - bench assertion that ``du_ul_tvalid`` never falls inside a message; run ``ul_two_cells``
   * - 4
     - Alignment by queue heads needs the same eAxC order on every RU
     - RU0 sends eAxC 0 then 1, RU1 the reverse; the heads never agree.
     - serious
     - The combiner looks at every open section of every port and takes a tag that all active ports hold.
     - bench run ``ul_order``
   * - 5
     - Port reset ends while the recovered clock is stopped
     - The reset ends after 8 cycles, the core reads 13 stale blocks and ``link_up`` stays 1.
     - serious
     - ``port_rst`` stays asserted while the watchdog reports the clock dead and until it has toggled for a set
       count; ``link_up`` waits for reset done and a fresh block lock.
     - bench run with ``ru_rx_clk2`` stopped and restarted in mid-traffic
   * - 6
     - APB toggle handshake loses its phase on a one-sided reset
     - ``core_rst_n`` alone clears the core's copy, which then repeats the last write.
     - serious
     - The core side takes the request phase on leaving reset; while core-ready is low the APB side answers
       with ``apb_pslverr`` and toggles nothing.
     - bench runs resetting each domain alone between and during accesses
   * - 7
     - Cut-through cannot drop a bad or truncated DU frame
     - A frame flagged on its last beat already has 28 blocks on the lane; a short frame leaves the reader waiting.
     - serious
     - The descriptor records the real end, ``tkeep``, ``tuser`` and any size mismatch; the port ends a flagged
       frame with an inverted FCS.
     - bench run ``dl_basic`` (flagged, short and long frames, FCS and counters checked at the lanes)
   * - 8
     - A missing uplink message corrupts the next
     - Port B loses its eAxC 1 message and 54 PRBs of eAxC 2 go out with B alone.
     - serious
     - A port is missing for a tag once it has delivered a later tag of the same eAxC, otherwise when the
       window expires.
     - bench run ``ul_order``
   * - 9
     - Several cells overrun the combiner
     - Three cells load it 130% at 6 lanes and the banks fill in 2.7 us.
     - serious
     - At most floor(9.24 / cycles per PRB) uplink cells; other masks refused with ``apb_pslverr``.
     - bench APB refusal test; run ``ul_two_cells``
   * - 10
     - Latency table leaves out registers
     - A crossbar band register and an FCS stage give 13 edges against 12.
     - serious
     - No band register on the crossbar path; FCS beside the data; the table names every register.
     - bench check of ``DL_LATENCY`` on every uncontended probe against 12 cycles, figure ``dl_latency_cycles``;
       placed timing of the crossbar path
   * - 11
     - ``ru_tx_clk`` cannot reach the partitions' south pins
     - With the partitions at the die edge the route is about 316 um, 365 to 395 ps against 350.
     - serious
     - Partitions stand 5 um above the south edge, and that strip carries the ``ru_tx_clk`` trunk.
     - clock-tree report of ``ru_tx_clk`` (first full pass)
   * - 12
     - SRAM paths timed on a typical-only view
     - Scaled to SS the access is about 320 ps; an unregistered bank-to-sum path is about 1,010 ps.
     - minor
     - Every bank's read data is registered beside the bank; bank paths are designed for 320 ps.
     - placed timing of every bank path
   * - 13
     - 600 ps core_clk allowance at partition registers cannot be used
     - With top registers at 350 ps and 100 ps of skew, partition registers must be at 450 ps at most.
     - minor
     - Top registers 300 to 350 ps, partition pin at most 200 ps, inside at most 250 ps.
     - insertion and skew report of core_clk across the hierarchy (first full pass)
   * - 14
     - Bump pitch not given for the top's IR share
     - The 2% share is 12.6 mV and the feed pitch decides it.
     - minor
     - Each rail's bumps 50 um apart, sources on the M9 straps under 16 um pads.
     - ``signoff`` ir check at both levels (first full pass)

Second review
-------------

A second reading of the plan against the requirements gave six cases. Each was settled in the specification and
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 3 30 35 32

   * - #
     - Case
     - Fix
     - Test or run
   * - 1
     - Eight section entries hold 1.0 us of skew only for sections of 12 PRBs or more.
     - Sixteen entries per port; the window is measured with 8-PRB sections.
     - bench run ``ul_skew`` with 8-PRB sections
   * - 2
     - A valid short downlink frame padded to 60 bytes was flagged for its length.
     - The expected end is max(22 + payload size, 60); padding is forwarded.
     - bench run ``dl_basic`` (56-byte message padded to 60, good FCS)
   * - 3
     - Two uplink cells break the output into one-PRB messages that exceed the 100G link.
     - A filling buffer per uplink cell and one shared send buffer.
     - bench run ``ul_two_cells``
   * - 4
     - A link drop inside a section leaves its alignment entry open for ever.
     - A port reset or link loss discards the port's open sections and frees their pages.
     - bench link-drop run
   * - 5
     - A bit error in a frame number removes a port from the sum for 640 ms.
     - Only a section whose FCS has been found good can show that a port is missing.
     - bench run ``ul_order``
   * - 6
     - An APB reset alone can repeat the last register access.
     - ``apb_presetn`` also resets the core side of the handshake through its own reset synchronizer.
     - bench APB reset run

Review of the change after the first full pass
-----------------------------------------------

The plan's revision after the first full pass (the top's size, the clock muxes and the clock pins) was reviewed
the same way. The revision first moved every scan clock mux into the top; the findings below showed that this
cannot meet the scan_clk insertion limit, so the partitions keep their muxes.

.. list-table::
   :header-rows: 1
   :widths: 3 22 32 7 24 12

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - scan_clk through muxes in the south strip misses 350 ps
     - From the middle of the north edge down the middle channel and along the strip to ``u_port0``'s ru_rx_clk
       mux is about 311 um: about 195 ps of M7 buffers, 55 ps for the mux and 110 ps for the partition's
       port-clock tree, 360 ps, or 378 ps with the 5% derate.
     - serious
     - The partitions keep their muxes; scan_clk has its own trunk into each partition's scan_clk pin. In each
       mode the top disables the partition view's arcs from the clock pins that the muxes do not pass.
     - scan_clk insertion at every register of both levels (flow/scripts/clock_trees.py); the top's
       ``constrained`` and ``crossings`` checks; flat timing in both modes
   * - R2
     - scan_clk through the core_clk tree into the partitions misses 350 ps
     - The 600 ps allowance is for core_clk alone. Pin to mux to ``u_port0``'s core_clk pin is at least 201 um,
       about 185 ps, and 200 ps inside gives 385 ps, or 404 ps derated.
     - serious
     - As R1. core_clk keeps its budget (top registers at most 350 ps, partition registers within 100 ps of
       them), scan_clk at most about 150 ps to each partition pin, and every insertion target includes the late
       derate.
     - the same clock-tree script, with the derate
   * - R3
     - The top's outline in the plan predates the size correction
     - 98,000 cells need about 13,550 um2 of cell area, 89% of the room above the row of a 260 x 215 um die.
     - minor
     - The plan gives the built die, 289.98 x 255.96 um, placed at 45 to 51%; the die area is a goal.
     - flow/scripts/check_floorplan.tcl and floorplan_targets.tcl; ``goals`` (die_area_um2)
   * - R4
     - The south strip would need cells for muxes
     - The strip is kept for routing while the revision put five clock muxes in it.
     - minor
     - Falls away with R1; the strip holds only the ru_tx_clk trunk's and the lane ports' buffers.
     - flow/scripts/check_floorplan.tcl

Status
------

The bench runs named above exist and pass on the RTL (``signoff run signoff/thames_fhm.toml --only bench``, 12 of
12 runs; the partition's configuration runs the same bench through ``u_port0`` to ``u_port3``). At
``COMBINER_LANES`` = 4 the design carries one uplink cell, so run ``ul_two_cells`` combines one cell of four
ports at full rate, and the two-cell form of finding 9 and second-review case 3 is covered only by the refusal of
a second uplink cell in run ``apb_reset``.

The layout runs gave these results for findings 10 to 14. Every figure that rests on the typical-only SRAM views
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - Run
     - Result
   * - 10
     - top placement r26 with the partition's clock-tree Liberty, placement parasitics, SS; flat timing of
       both levels on the final layout of run r32
     - The crossbar path from the bank output registers into the partitions meets its cycle with 202.1 ps to
       spare at placement. Missed on the routed top of run r32 (flat timing of both levels, slow corner): it is
       the worst path of the design, -223.9 ps from ``bank_ports[12]_reg`` into ``u_port0/in_data[36]_reg``.
       The select logic drives with slews of 312 to 413 ps, and four delay cells that the partition's hold
       repair put behind its ``dl_data`` pin take 336 ps (runs/r32_top_final.rst). On the final layout of run
       r33 (same flat setup, slow corner) the worst path through a partition's ``dl_data`` pins, into
       ``u_port0/in_data[105]_reg``, meets with 4.5 ps to spare (runs/r33_top_route.rst), and on that of run
       r34, into ``u_port0/in_data[75]_reg``, with 59.8 ps (runs/r34_top_route.rst), on that of run r35,
       into the same register, with 66.9 ps (runs/r35_top_route.rst), and on that of run r36, into
       ``u_port3/in_data[36]_reg``, with 75.0 ps (runs/r36_top_route.rst).
   * - 11
     - top clock trees r27 (stock builder), r28 (own script, before repair) and r29 (own script, repaired)
     - ru_tx_clk reaches the partitions' registers at 205 to 260 ps with 54.3 ps of skew in r27, within 350 ps
       and 80 ps. In r29 the trunk reaches the four partition pins at 72.0 to 82.6 ps and the partitions'
       registers at 188 to 233 ps, with 45.1 ps of skew. On the final layout of run r32 (flat, slow corner) the
       partitions' registers take it at 227.1 to 266.1 ps, 39.0 ps of skew, on that of run r33 at 225.2 to
       260.6 ps, 35.4 ps of skew (runs/r33_top_route.rst), on that of run r34 at 210.5 to 250.1 ps, 39.6 ps
       of skew (runs/r34_top_route.rst), on that of run r35 at 206.0 to 236.1 ps, 30.1 ps of skew
       (runs/r35_top_route.rst), and on that of run r36 at 198.9 to 228.1 ps, 29.2 ps of skew
       (runs/r36_top_route.rst).
   * - 12
     - top placement r26, SRAM access derated by 10% in the constraints
     - The worst bank read into its output register arrives at 261 ps and meets with 649.8 ps to spare, which
       also covers the SS estimate of about 320 ps for the access. On the routed top of run r32 (flat, slow
       corner) the worst bank read, into ``bank_data[117]_reg``, meets with 446.6 ps to spare, and on that of run
       r33, into ``bank_data[107]_reg``, with 645.9 ps (runs/r33_top_route.rst), and on that of run r34, into
       ``bank_data[116]_reg``, with 606.0 ps (runs/r34_top_route.rst), on that of run r35, into
       ``bank_data[506]_reg``, with 639.4 ps (runs/r35_top_route.rst), and on that of run r36, into
       ``bank_data[127]_reg``, with 631.2 ps (runs/r36_top_route.rst).
   * - 13
     - top clock trees r27, r28, r29 and r31, partition clock tree r15
     - Missed. Inside the partition core_clk takes 177 to 206 ps (budget 250 ps). At the top the stock tree put
       registers at 486 to 799 ps. With the own script (r29, after repair, placement parasitics at SS) the
       partition pins are reached at 174 to 177 ps, the earliest partition register at 329 ps and the latest
       top register at 494 ps: 165 ps across the hierarchy against 100 ps, and top registers up to 144 ps past
       their 350 ps budget. In r31 two buffers hold the partition pins back to 242 ps, which puts the partitions'
       registers (about 397 to 453 ps) within the top's (363.8 to 480.6 ps); the stage's report reads 305.5 to
       485.8 ps with derates, 180.3 ps, all of it the top's own spread. On the global routes the top registers
       reach 382 to 647 ps, through long branches of the upper stages (runs/r31_top_route.rst). On the final
       layout of run r32 (flat, slow corner) the top registers and SRAMs take core_clk at 377.6 to 602.1 ps,
       the partition pins at 277.8 to 300.1 ps and the partitions' registers at 478.8 to 538.3 ps: 224.5 ps
       across the hierarchy (runs/r32_top_final.rst). On the final layout of run r33, with no registers left in
       the margins beside the partition row, they take it at 368.9 to 508.4 ps, the partition pins at 270.7 to
       275.7 ps and the partitions' registers at 465.3 to 517.0 ps: 148.1 ps across the hierarchy
       (runs/r33_top_route.rst). On that of run r34 the top registers and SRAMs take it at 341.9 to 470.6 ps, the
       partition pins at 250.9 to 254.4 ps and the partitions' registers at 431.4 to 481.2 ps: 139.3 ps across the
       hierarchy (runs/r34_top_route.rst). On that of run r35, with the clock gates copied for 16 registers each,
       the top registers and SRAMs take it at 355.1 to 503.3 ps, the partition pins at 262.8 to 271.6 ps and the
       partitions' registers at 443.6 to 499.2 ps: 148.2 ps across the hierarchy (runs/r35_top_route.rst). On that
       of run r36, with the south strip free of registers, the top registers and SRAMs take it at 354.4 to 419.6 ps,
       the partition pins at 235.0 to 240.6 ps and the partitions' registers at 414.7 to 467.5 ps: 113.1 ps across
       the hierarchy (runs/r36_top_route.rst).
   * - 14
     - ``signoff run signoff/ru_port.toml`` (run r18), ``signoff run signoff/thames_fhm.toml --only power,ir`` (runs r32 to r36)
     - The partition drops 0.36% (2.29 mV) against its 1% share. The top (run r32, sign-off's ir check on the
       final database) drops 1.354% (8.53 mV) against 2%, in run r33 1.269% (7.99 mV) and in run r34 1.804%
       (11.37 mV), with the partitions' and SRAMs' power only as their views state it. In run r35, with the
       clock gates copied for 16 registers each, it drops 2.045% (12.9 mV) on VSS at a clock buffer near the core
       clock mux, over the limit (runs/r35_top_route.rst). Up to run r35 the check fed each rail over all of its M9
       straps, not at the bumps of the fix above; fed at the bump map's points, run r35's layout drops 3.445%
       (21.7 mV). From run r36 the check is fed at the bumps, and with M8 and M9 strengthened and clock buffers
       kept between the straps of their rows the top drops 1.718% (10.8 mV) on VSS and 1.39% on VDD
       (runs/r36_top_route.rst).
   * - R1
     - top constraints by mode; ``signoff run signoff/thames_fhm.toml --only constrained,crossings`` on run r36's
       final database and ``--early`` on run r37's synthesized top; clock-tree stage of run r37
     - With the partition views' arcs disabled by mode and each mode's idle clocks held, ``constrained`` passes
       (19 of 19 items, where 1,028 partition pins in func and 1,403 clock-gate enables in shift had no bound)
       and ``crossings`` passes (7 of 7, where 9,763 crossings had no scheme); the early run on the synthesized
       top passes ``constrained`` too. On run r37's clock-tree database scan_clk reaches the partition pins at
       166.5 ps, and the partitions' views give 170 to 247 ps from pin to register, so their registers take it at
       about 336 to 413 ps: over 350 ps, since the partitions' own scan path is about 57 ps longer than the plan's
       190 ps (runs/r37_rebuild.rst). Flat timing of run r42c's final views (flow/scripts/flat_sta.tcl) passes in
       both modes, shift hold +4.9 ps at FF, after the ECO's delay cells at the partition entries of flat hold
       misses (run r41: -5.9 ps; runs/r42_rebuild.rst).
   * - R2
     - clock-tree stage of runs r37 to r39 (flow/scripts/clock_stage.tcl, SS with the late derate); flat clock
       trees of the final views of runs r39, r41 and r42c (flow/scripts/clock_trees.py)
     - In run r37 core_clk reached the top's registers and SRAMs at 297.1 to 367.4 ps and the partition pins at
       168.1 ps. In run r38, with halos round the macros, it reached the top's registers at 289.7 to 357.6 ps and
       the SRAMs at 306.0 to 344.0 ps; in run r39 at 295.6 to 364.6 ps and 317.5 to 340.5 ps, the partition pins
       at 167.9 to 168.2 ps. On run r39's final layout, flat at the slow corner, core_clk reaches the top's
       registers and SRAMs at 292.9 to 414.6 ps and the partitions' registers at 380.2 to 434.7 ps, 141.8 ps
       across the hierarchy against 100 ps, and scan_clk reaches the partition pins at 165.1 to 169.6 ps and every
       register at up to 440.4 ps against 350 ps. On run r41's final layout, the same way, core_clk reaches the
       top's registers and SRAMs at 296.8 to 372.7 ps and spans 116.4 ps across the hierarchy, and scan_clk reaches
       the partition pins at 160.8 to 171.0 ps and every register at up to 442.6 ps; on run r42c's, 297.4 to 372.3
       ps, 115.3 ps, 160.3 to 172.2 ps and 444.4 ps; on run r46's, 282.5 to 381.1 ps, 146.9 ps, 198.4 to 200.4
       ps and 472.9 ps. With the straightened branches, corner trunks and delay buffers of the head's clock file,
       run r47's routed top, flat with the partition's final views (flow/scripts/routed_clock_trees.sh), gives
       306.0 to 377.0 ps, 96.0 ps, 150.7 to 191.8 ps and 462.5 ps; the partitions' own scan path takes up to
       about 270 ps from the first cell. The restated budget is not met (runs/r39_rebuild.rst,
       runs/r41_release.rst, runs/r42_rebuild.rst, runs/r46_crossbar_route.rst, runs/r47_clock_trees.rst).
   * - R3
     - run r37 floorplan and goals
     - The die is 289.98 x 255.96 um (74,223.3 um2 against the goal of 74,230 um2); the top's cells start at
       44.5% of the rows outside the macros and partitions.
   * - R4
     - runs r37 and r38 placement (flow/scripts/check_floorplan.tcl)
     - The clock muxes stand in the east downlink pair's channel (169.7, 188.8 um) and at the west edge (3.0,
       120.4 um), none in the strip. The floorplan check on run r37's global placement passed the pin sides, the
       partition row and strip, the lane pins and the scan chains, and failed its keep-out item, since the top's
       macros carried no placement halo. Run r38 gives the SRAMs halos of 2 um and the partitions 1 um: on its
       detailed placement the check passes all nine items, keep-outs with no cell inside a halo; its global
       placement, before legalization, still has 483 cells inside them.
