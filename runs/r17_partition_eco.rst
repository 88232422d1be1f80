Partition ECO on the routed database
====================================

The ECO stage (``make ru_port-eco``) extracts the routed database of run r16 and repairs only when extraction
finds a miss. Extraction found hold at FF 11 ps worse than the global-route estimate::

   figures: ru_port,routed,146.4,0.0,-13.2,...
   slow setup 146.4 hold -6.5
   fast setup 223.8 hold -13.2
   endpoints under 5 ps: 32, of which 13 negative (30 data inputs, 2 scan inputs)

The worst were status registers fed straight from other registers (``stat_rx_format_drop_reg/D`` -13.2 ps,
``byte_cut_reg/D`` -11.9 ps).

Attempts
--------

1. Hold repair by the resizer on global-route parasitics with a 10 ps margin, then an incremental route with only
   the wires of the 137 changed nets removed. It inserted 27 buffers, and the detailed router then reported
   broken connectivity on 2,849 nets and stopped with a segmentation fault::

      Error: checkConnectivity break, net byte_data\[8\]
      Signal 11 received

2. The same repair with a 25 ps margin, to cover the gap between the estimate and extraction. Every shift path
   fell under that margin::

      [INFO RSZ-0046] Found 5228 endpoints with hold violations.
      [ERROR RSZ-0060] Max buffer count reached.

3. Hold read on the extracted parasitics: each endpoint under 10 ps gets ``HB1xp67_ASAP7_75t_R`` cells placed
   beside it, at most four, while its setup slack stays 50 ps above the margin. The rows are filled again,
   global routing is run afresh, every signal wire is removed and detailed routing runs in full. This is the
   stage as it stands::

      eco: 80 hold endpoints under 10 ps, 91 delay cells
      [INFO DRT-0199]   Number of violations = 7568.     (first pass)
      [INFO DRT-0199]   Number of violations = 14.
      [INFO DRT-0199]   Number of violations = 0.

   The full route took about 18 minutes on four threads.

4. Shift mode, which the flow does not time, then showed its own hold misses on the routed database (an
   analysis session with ``SIGNOFF_MODE=shift``). The scan inputs are timed against the scan_clk mean, and the
   first register of the core chain missed by 46.6 ps at SS and 29.9 ps at FF. The synchronizer first stages
   take data from another domain's tree, and with every domain on scan_clk they missed by 15 to 19 ps. The
   partition's ECO file now lists those pins with a set number of ``HB4xp67_ASAP7_75t_R`` cells (about 40 ps at
   FF and 75 ps at SS each, from the kit's tables): two on each scan input and one on each first stage.

5. The first sign-off pass (run r18) found ``port_rst`` and ``scan_clk`` reaching gates and the clock muxes with
   no buffer. The same list now puts a ``BUFx4f_ASAP7_75t_R`` beside each of the two pins. These 28 cells are
   placed before the extraction-based hold repair, in the same reroute::

      eco: 28 cells put in front of named pins and ports
      eco: 51 hold endpoints under 10 ps, 54 delay cells
      [INFO DRT-0199]   Number of violations = 7489.     (first pass)
      eco: 0 violations

   Setup at SS fell from +146.4 to +121.7 ps with the buffer on ``port_rst``.

6. The second sign-off pass (run r18) found the router's patches missing, since the stage saved its database
   after extraction, and 39 clock pins over 60 ps of slew at TT under four leaf buffers. The stage now saves
   before it extracts, and the partition's ECO file sizes those four buffers up (``eco_resize``).

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS
     - hold WNS at FF
     - cells
     - router violations
   * - routed (r16), extracted
     - +146.4 ps
     - -13.2 ps
     - 21,875
     - 0
   * - after the ECO, extracted
     - +121.7 ps
     - +9.0 ps
     - 21,961
     - 0

Hold at SS was read in the analysis session only (-6.5 ps before the ECO). The stage's own report gives hold at
FF in functional mode. Both modes at both corners are read by the sign-off run (r18).

Two earlier builds of this chain were discarded. In the first, each tree net had the name of its buffer, and
reading the extracted parasitics then gave over 1,000 warnings such as
``pin clkbuf_ru_tx_clk_2_0:120 not found``, because a parasitics file names a net's inner nodes NET:N. The tree
nets are now named ``clknet_*`` and inserted delay cells drive nets named ``*_net``.
