Run r44: further mends at the ports, the combiner rate at 6 and 8 lanes, and the top's layout of the mended RTL
===============================================================================================================

Four more defects seen at the top's ports were mended in the RTL, each with a directed bench case that fails on the
RTL before the mend, and the two setup paths that stopped run r43's top were shortened in the RTL. The machine had
been replaced, so both levels were built again from the committed files: the partition from synthesis through its
views and sign-off, and the top from synthesis on the mended RTL.

Mends and their cases
---------------------

======== ================================================== ========== =========================================
Item     Cause and mend                                     Commit     Case and its error on the unmended RTL
======== ================================================== ========== =========================================
entry    Held copies of an EAXC entry's old ID were issued  d338211    ``ul_eaxc_renew`` (uplink cases run):
renewal  under the entry's index after it took a new ID,               "du_ul message 0 of eAxC 0x0b00 (PRBs 0
         so they left under the new ID and set its last                to 3) left before any copy of 0x0b00
         tag. Each entry now has a generation bit, toggled             was sent", "UL_LATE reads 16", "eAxC
         with the table write; the lookup answer, the                  0x0b00 symbol 5 PRB 0 never left du_ul"
         section entries, the issue and the fill buffers
         carry it, stale copies are discarded at the
         matcher and stale messages at the framer's copy
message  With several fill buffers the framer copied the    15c6e1c    ``ul_eaxc_order`` (bench_lanes.py, 8 and
order    lowest-numbered closed one, so a cell's later                 6 lanes): "du_ul message 496 (eAxC
         message could overtake its earlier one; closed                0x0521 symbol 11 PRB 8 ...) leaves after
         messages are now copied in closing order                      a message that ended at PRB 20"
latency  DL_LATENCY measured only a message that was still  3728eaa    ``dl_latency_queue`` (downlink cases
stamp    its cell's newest when its word 0 was read. The               run): "DL_LATENCY 0 bits 15:8 read 11
         accept stamp is now kept per message, in a table              inside frame 1, the largest latency so
         of the message's first page, with an age bit set              far being 255 to 255 cycles"
         by a scan of the table
rate     One eAxC's PRBs took 4.25 cycles each at 6 and 8   c5afc24    ``ul_rate`` (bench_lanes.py): "4.25
         lanes: the matcher decided on the next PRB four               cycles per PRB with 8 lanes, expected
         cycles after selecting the last. An issued tag's              3", and the same at 6 lanes, expected 4
         next PRB now goes straight back to the look stage
======== ================================================== ========== =========================================

The errors above come from bench runs of the final bench on the RTL of commit e04dcfa: the sign-off bench
(``signoff run signoff/thames_fhm.toml --only bench``: 20 of 22 items, the two host runs of the new cases failing,
every other run passing) and ``python3 flow/scripts/bench_lanes.py`` (``ul_rate`` and ``ul_eaxc_order`` failing at
8 and 6 lanes). With the mended RTL (commit 4d66856) the sign-off bench passes 22 of 22 items (345 s on a loaded
machine) and bench_lanes.py passes every test at both lane counts::

    8 lanes: combiner rate: 8 lanes, 3.00 cycles per PRB over 88 PRBs, limit 3
    8 lanes: ul_eaxc_order: 8 lanes, 3 cells, 3520 of 3520 PRBs left in 522 messages; UL_SECTION_DROP 0, UL_MISSING 0, UL_LATE 0
    6 lanes: combiner rate: 6 lanes, 4.00 cycles per PRB over 88 PRBs, limit 4
    6 lanes: ul_eaxc_order: 6 lanes, 2 cells, 2221 of 2221 PRBs left in 328 messages; UL_SECTION_DROP 0, UL_MISSING 0, UL_LATE 0
    bench_lanes: PASS ul_rate, ul_eaxc_order, ul_order +ul_cases=117 at 8, 6 lanes

bench_lanes.py now also runs the hosted uplink cases (``ul_order +ul_cases=117``) at 8 and 6 lanes, so the
renewed-entry case runs with one fill buffer and with several. The rate chain exists only where a PRB takes fewer
than 6 cycles. At the delivered 4 lanes a Yosys equivalence run (equiv_make, equiv_simple -seq 5, equiv_induct)
proved the mended matcher equal to the one before it, 3,045 of 3,045 points, so the chain is tested only by
bench_lanes.py. The chain serves consecutive PRBs while every active port of the cell holds a section of the eAxC;
a PRB combined without a port, or only once its window has expired, takes the four-cycle loop as before.

Setup paths of run r43
----------------------

Run r43's top missed setup at global route on two paths, which were shortened in the RTL without a change of cycle
behaviour:

- the port store now keeps its input buffer head's kind and eAxC ID in registers (``head_record``, ``head_id``),
  loaded with the pushed word into an empty buffer and with the next entry on a pop, so the lookup request and its
  ID come from flops (b741cd3);
- the combiner decodes its group one-hot, with the holders and the reference, a cycle ahead, and each lane shifts
  one selected mantissa (a360c53).

On the synthesized netlist (slow corner, ideal clocks, project constraints) the worst path to ``granted_id`` went
from 646.7 to 432.6 ps of arrival, and the worst to ``a_value`` from 624.2 to 507.1 ps. The bench cannot reach the
head copy's load on a pop with a record behind another entry: a record reaches the buffer at least about 16 cycles
after the previous section's end, and the head never waits that long, so a sabotaged copy (the ID XOR 1 on a pop)
passed every bench run. ``make formal`` therefore proves the copy with SymbiYosys (abc pdr) on the committed RTL:
the copy equals the head's kind and ID in every reachable state. The same sabotaged copy fails the proof::

    DONE (FAIL, rc=2)
    summary:   failed assertion ul_port_store._witness_.check_3202 at ul_port_store_head.sv:28.9-28.46 step 4

A second proof checks the combiner's early decode against the selection that it replaced, and fails on a copy
whose early reference is taken from the wrong stage. Both proofs pass on commit 0659438 (16 s) and run in
``make project-checks``, outside CI. Both are of the delivered 4 lanes; at 6 and 8 lanes they were run once on
copies of the RTL and passed.

Function checks
---------------

The CI rehearsal on a clean clone of commit 6c00129 passed all eight checks. Its function checks gave, at the top,
lines 99.16% and branches 98.86%, mutants 27 of 30 (90.0%) and 17 of 20 (85.0%) in control logic, and at the
partition 97.99%, 97.67%, 96.7% and 95.0%. The bench's twelve runs took 33.6 s of simulation there, so the stated
time of the bench in design.json is now 40 s.

Five of the top's six survivors are run r43's (4, 21, 25, 92, and 101, which was 100 there), argued in
runs/r43_port_mends.rst. The sixth, 105, is a lost reset in the framer: ``rst`` stuck at 0 as the condition of the
fill-buffer state's reset, in the logic of ``fill_index``. A case was added for it (``ul_core_reset``, in the uplink
cases run: core resets of the specification's minimum length with a message closed behind ``du_ul_tready`` low,
messages filling, and an entry renewal whose message is still landing; nothing queued before a reset may leave after
it). On a bench built from a copy of the RTL with that whole ``if (rst)`` block's reset lost, the case fails
("du_ul message 1: eAxC 0x0710 symbol 6 PRB 0 sent again"). Sign-off's mutant is narrower: it loses the reset only
in the logic of ``fill_index``, which the block never resets, so only ``fill_index``'s load may then run during the
reset. The case passes on that mutant with seeds 1 to 3 (sign-off's own run files, ``+signoff_mutant=105``).
Every fill buffer is empty after a core reset and takes its index from its first PRB before the index is read, so
the mutant is argued to change no output. Like the other survivors it is not proved; sign-off's own proof of it did
not finish.

Partition
---------

The partition's files are those of commit e39705c. Rebuilt from synthesis on this machine at the Makefile's 8
threads, it gave the figures of run r43 again (final stage +15.1 ps setup, +6.9 ps hold, 22,166 cells), and its
whole sign-off run (``-j 4 --record``) ended in SIGNOFF PASS with 27 checks and the same figures, and the same
excerpt as run r43's (runs/r44_port_signoff_excerpt.txt). The views give its input pins a slew limit of 220.1 to
319.9 ps.

Top layout
----------

The top was built from synthesis on the mended RTL of commit 4d66856 at the Makefile's 12 threads, on the
partition's views above, and the figures below are the flow's own reports (runs/runs.csv)::

    Startpoint: u_core_reset_sync.reset_stage1_reg
    Endpoint: _177891__copy1153
              (rising clock gating-check end-point clocked by core_clk)
                                 -11.7   slack (VIOLATED)

=========== ======= ========= ======= ========= ==========================================================
Stage       Setup   TNS       Hold    Cells     Note
=========== ======= ========= ======= ========= ==========================================================
synth       --      --        --      104,643   run r43: 100,560
place       +15.0   0.0       -10.7   103,429   run r43: +9.3
cts         +1.5    0.0       +11.7   110,264   run r43: +5.1
shift       --      0.0       +14.3   110,593   shift-mode hold after its repair
groute      -38.5   -900.9    -2.9    110,593   run r43: -77.1
grepair     -11.7   -53.8     +10.2   111,585   run r43: -51.0; no overflow
=========== ======= ========= ======= ========= ==========================================================

The paths that stopped run r43 no longer lead. After the repair on the global routes the worst paths run from the
core reset synchronizer, through the reset's buffer tree and the enable buffers of cloned clock gates, to those
gates' enables (-11.7 to -8.7 ps). Their clock arrives about 110 ps before the synchronizer's, which the gating check
charges to the enable. The route stage buffered one partition input pin halfway, and then no partition input pin
was over 65% of its slew limit on the global routes, and none was over the limit. runs/thames_fhm_r44_grouted.png
shows the globally routed database.

The detailed route started from that database at 17:14 and was still running when this record was written::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 81876.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 24067.
    ...
    [INFO DRT-0199]   Number of violations = 1466.
    ...
    [INFO DRT-0195] Start 10th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1004.

Its later passes took about 20 minutes each, so no routed database, ECO, GDS or sign-off of the top on the mended
RTL exists yet. The next layout continues from this flow and these inputs; the route stage starts from the shift
stage's database.

Not run or open
---------------

- The top's detailed route, ECO, GDS and sign-off of the mended RTL, and the project checks on a routed top (flat
  timing with the slew at every partition input pin, clock trees across the hierarchy) were not reached.
- The rate chain of the matcher exists only above 4 lanes; the sign-off bench, coverage and mutants do not see it.
- No legal input reaches the head copy's load on a pop; ``make formal`` proves it, and the short-section case
  ``ul_input_buffer`` passes on a sabotaged copy.
- The generation of an EAXC entry is one bit: an entry written A, then B, then C while copies of A are held takes
  them for C's.
- Survivor 105 is argued, not proved.
- The bench's twelve runs take 33.6 s of simulation, against the tool's advice of 40 s for all runs together.
