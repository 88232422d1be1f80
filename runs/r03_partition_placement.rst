Partition placement: CRC depth and the scan enable
==================================================

Run r03 placed an early copy of the partition RTL (taken while ``rx_parse`` still used two signals before
declaring them, so it was read with slang's ``--allow-use-before-declare``; the committed flow does not allow
it). Placed setup at SS was 600 ps short of the 969.7 ps core_clk period.

Causes
------

The worst paths started at ``rewrite_first_reg`` and ended in ``u_tx_fcs``::

   rewrite_first_reg/QN (SDFHx1_ASAP7_75t_L)          63.0   63.0
   _33342_/Y (XNOR2x2_ASAP7_75t_SL)                    37.8  185.5
   ... 36 XOR and XNOR stages ...
   u_tx_fcs.stage_state[0][23]_reg/D                        1507.5
   slack (VIOLATED)                                         -599.4

``crc32_step`` was written as the serial CRC loop over 128 bits. Synthesis keeps the shared chain that the
unrolled loop makes, and neither the default abc script nor a delay-oriented one (``&syn2``, ``&if -g``,
``&synch2``, kept in the flow) balanced it. The step was then rewritten as one parity per output
bit over the inputs that reach it, which synthesis maps as balanced trees.

The second cause was the scan enable. The flow constraints time ``scan_en`` against each functional clock, and
the resizer had buffered its 5,500 loads as a chain 26 buffers deep (1,265 ps). The flow now keeps the net
untouched during global placement and builds a tree of BUFx4f by 6 um tiles after stitching (159, 15 and 2
buffers on three levels).

Results
-------

==== ===================================== ========== ============ ===========
Run  RTL and flow                          WNS (ps)   TNS (ps)     Utilization
==== ===================================== ========== ============ ===========
r03  serial CRC, scan enable chained       -599.4     -68,771      68.2%
r04  parity CRC, scan enable tree          +145.2     0            64.7%
==== ===================================== ========== ============ ===========

Both are placed figures at SS with ideal clocks and estimated wires. Hold at FF (-59.8 ps) is left to the
clock-tree stage. The SLVT share after placement repair is 7.6% of cells.
