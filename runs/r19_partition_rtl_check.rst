Partition netlist against the RTL
=================================

Sign-off's ``rtl`` check compares the next-state function of every register in the final netlist with the
RTL's. On the partition it fails with::

   fail registers: 995 of 5514 registers' next states differ from the RTL: byte_count, u_tx_fcs.stage_valid, ...

The same list comes from the synthesized netlist alone (``build/ru_port/synth.v``, before scan, the clock tree
and the ECO), so the cause lies in synthesis. Of the 995, 4 differ outright, 991 could not be matched and 137
stayed undecided, and 31 RTL registers have no partner in the netlist. Two Yosys steps remove or rename them:

- Registers with equal inputs are merged. ``u_rx_decode.leftover_count[3]`` and ``[2]`` both load
  ``terminate_bytes - 4`` and become one flop, and ``out_count`` (the netlist's ``byte_count``) then differs
  along the whole receive path. ``u_rx_parse.word_count`` and ``term_count`` both load ``in_count``, and
  ``u_tx_fcs.stage_valid[0]`` and ``u_tx_encode.stat_tx_frame`` share one flop.
- Small register arrays are widened. The log shows ``Widening base width of memory u_tx_fifo.patch_index ...
  by factor 4``, so ``patch_index[1]`` and ``[2]`` become bits 4 to 11 of ``patch_index[0]``, and the 512
  ``entry_fcs`` registers written through ``patch_index[2]`` fail with them.

Trials
------

Each netlist was synthesized outside the build and checked with ``signoff run ... --only rtl``.

======================================================= ========================
Synthesis                                               rtl check
======================================================= ========================
as built (``synth -flatten -noabc``)                    FAIL, 995 of 5514
``opt -keepdc`` in every optimization pass              FAIL, 519 of 5533
``memory -nowiden``                                     FAIL, 988 of 5534
both, and ``opt_dff`` after mapping                     PASS, 6 of 6 items
======================================================= ========================

The passing script writes the stock ``synth`` pass out step by step, since ``synth`` takes neither option. It
keeps 12 more flops (5,547) and 78 more cells (21,270, area 3,160.7 um2 against 3,153.9), and 82 of 16,798
comparison points in the CRC logic were settled over 20,000 random cycles instead of by proof. Gate simulation,
timing and layout were not run on that netlist.

Not applied
-----------

The change is to the shared synthesis script, so both levels would be synthesized and laid out again: the
partition from synthesis to its views, and then the top, whose stages all read the partition's views. The four
leaf buffers that the partition's ECO file sizes by name would also get new names. That rebuild did not fit
the first full pass, so ``ru_port:rtl`` stays pending with this cause. The top's netlist has not been checked
for the same fault. Its synthesis log shows no widened array, but equal registers may be merged there too.
