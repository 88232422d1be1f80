Partition sign-off on the final database
========================================

A full ``signoff run signoff/ru_port.toml`` on the final database of run r17 twice ended without a verdict.
The kernel stopped the sign-off process for want of memory (``Out of memory: Killed process ... (python3)
... anon-rss:46268096kB``), both times while ``lvs`` ran beside the other checks. The checks were then run in
groups with ``--only``, one group at a time, each with its own output folder, under a watch that stops a group
whose processes pass a memory cap.

============================================================ ======================= =========== ===============
Group                                                        Result                  Peak memory Time
============================================================ ======================= =========== ===============
lock, design, bench, coverage, mutants, size, equiv,         15 passed, record open  3.5 GB      18 min
structure, crossings, placement, grid, corners, parasitics,
slack, electrical (frozen, macros, antenna, rebuilt and
faults not applicable)
rtl, gatesim, clocks, sdc, constrained, exceptions           4 passed, rtl and       3.6 GB      15 min
(levels and goals not applicable)                            clocks open
power, ir                                                    both passed             3.4 GB      6 min
routing                                                      passed (its pending     4.9 GB      2 min
                                                             row now fails)
lvs                                                          stopped at the cap      42.4 GB     over 10 min
drc                                                          stopped                 2.4 GB      over 60 min
============================================================ ======================= =========== ===============

Figures from these runs: setup slack +9.05 ps and hold slack +1.89 ps over both modes and all corners, power
3.85 mW, IR drop 0.365% (2.30 mV), 21,192 synthesized cells, bench latency 11 cycles. Coverage and mutants
passed as in CI.

The router's patches are kept now, and the ``routing`` check passes, so its pending row is removed. The
``clocks`` check still finds slow clock pins at TT after the ECO sized the four leaf buffers up again:
64.0 ps on 20 of 5,535 pins (``u_tx_fifo.entry_block0[11][48]_reg/CLK``), against 67.7 ps on 39 before, with a
limit of 60 ps. The ``rtl`` check fails as described in run r19.

``lvs`` needed over 42 GB and was stopped. The machine has 47 GB, so no ``lvs`` verdict on this database
exists. The kit's DRC deck runs on 36 windows of 10 um. In the two full runs that were stopped, the windows that
finished took 13 to 166 minutes each, and one of them held 17,225 markers, mostly of the stock classes (12,173
of ``V1.M2.AUX.2``). That window also holds markers beyond the stock classes: ``M5.AUX.3`` (139),
``M4.AUX.3`` (35), ``M5.S.2`` (6) and 68 without a rule name. In the ``drc`` group no window finished within an
hour, and the group was stopped, so ``drc`` has no verdict on this database either.
