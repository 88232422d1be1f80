Top global placement with the partition's abstract
==================================================

The top (96,535 cells after synthesis at ``COMBINER_LANES`` = 4) was placed with
``make thames_fhm-place ABSTRACT_FROM=placed`` on the 289.98 x 245.16 um floorplan: partitions in a row 5.4 um
above the south edge with 12 um channels, the alignment banks stacked above their ports and the four downlink
banks in the centre, all facing their pins to a channel in mirrored pairs (picture ``thames_fhm_gplace.png``:
``u_ul_align`` red, ``u_ul_framer`` orange, ``u_apb_regs`` yellow, macros and partitions dark grey).
Global placement took about 35 minutes on 4 threads, a third of it in the resizer's rebuffering, and reached
46.5% of the rows left by macros and partitions (10.6% SLVT).

Run r12: the abstract
---------------------

The stage stopped in its own checks::

   Warning: There are 4 unclocked register/latch pins.
     u_port0/scan_clk
   Warning: There are 1421 unconstrained endpoints.
   Error: gplace.tcl, 24 check: check_setup reports problems

and its worst slack (-880 ps) came from the partition's Liberty, written from the placed database before the
partition had clock trees::

   u_port3/core_clk (ru_port)                     939.7
   macro clock tree delay                -1237.2  -297.5

The model carried the unbuffered clock nets (1,237 to 2,641 ps on core_clk). Views from a database without its
trees are therefore not used; early top runs take them from the partition's clock-tree database
(``ABSTRACT_FROM=cts``, core_clk 256 to 272 ps).

Run r13: the same placement, timed again
----------------------------------------

The placed top database of r12 was timed again in a scratch session with views from the partition's clock-tree
database (ideal clocks at the top, placement parasitics, SS):

======================================================================== ==========
Path group (worst)                                                       Slack (ps)
======================================================================== ==========
``u_ul_align.g_port[3].u_store.next_entry`` to ``u_ul_align.u_match``    -521.6
``u_apb_regs.decode_id_match`` to the register read mux                  -335.9
``u_ul_align.u_match.select_port`` to ``look_front``                     -320.8
``ru_rx_block0..3`` into the partitions                                  -245.1
bank output registers to ``u_portN/dl_data`` (downlink crossbar)         +194.3
======================================================================== ==========

The downlink latency route (bank output register, crossbar, partition input register) meets its cycle with
194 ps to spare at this stage, so no long path on it is reported. The worst paths are on the uplink side: the
match logic of ``ul_align`` reads every port's section entries through about 20 levels of logic, and the
placer spreads ``ul_align``'s 11,000 flops over the west, east and north of the die, so buffers for distance
take about 600 ps of the path's 1,424 ps. That path is not on the latency budget, so it may be fixed in the RTL by a register stage or
a narrower compare, or on the floorplan by fencing ``u_ul_align.u_match`` in the centre. The lane inputs lose
their time inside the partition, where hold buffers on ``ru_rx_block`` (see run r05) lengthen the setup arc
of its Liberty.

Run r14: detailed placement
---------------------------

The same database was then repaired (three passes of ``repair_timing -setup``) and legalized in a scratch session
with the same steps as the flow's placement stage, since the stage itself cannot start while the global
placement fails its checks. Placement was legal and the supplies connected. Worst setup slack at SS was
-346.2 ps (TNS -10.6 ns), still on ``u_ul_align.g_port[N].u_store.has_next`` to ``u_ul_align.u_match``,
with the lane inputs next at -245.1 ps, 46.5% utilization and 11.9% SLVT. Both levels' figures rest on the
typical-only SRAM views derated by the constraints, so they are estimates.

Open: the top's check_setup still reports 1,421 unconstrained endpoints and 4 unclocked pins with the
clock-tree views. They are partition pins (``u_portN/cfg_*``, ``dl_*``, ``ru_rx_block*``), whose Liberty also
carries checks against ``scan_clk``, which the top's functional mode holds at 0, some SI pins whose scan input is
held by the same case analysis, and the four ``u_portN/scan_clk`` pins. The functional checks of those pins are
timed (``u_port0/cfg_dst_mac[0]`` meets with 644 ps). Until the views or the top constraints settle this, the
flow's top placement stage stops at its checks, as it should. Not run: the top's clock trees and routing.
