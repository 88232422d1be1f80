# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top after the ECO, cells coloured by unit, the four partitions below (run r42c)](runs/thames_fhm_final.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests), the review table and the integration notes for the chip.

**Release 1.0 (run r41, built from commit 797a1d4) is not signed off.** The partition `ru_port` is: its whole
sign-off run and its `--release` run both end in SIGNOFF PASS. The top `thames_fhm` ends in SIGNOFF FAIL, and its
`--release` run in SIGNOFF FAIL (routing and lvs on one VDD-VSS short, drc and electrical open). The release record
is runs/r41_release.rst.

Run r42 rebuilt the top from its floorplan with the fixes that release 1.0's misses led to, on the same synthesis
and partition views (runs/r42_rebuild.rst). Its layout has no short, passes flat timing in both modes, and its
whole sign-off run ended in SIGNOFF OPEN with drc and electrical open and every other check passed. Run r42c, the
same routed database with the ECO's slew pass of commit 533bf40, is the top's best layout. Its whole sign-off run
ended in SIGNOFF OPEN with 28 checks passed and only drc open, on the M4.S.2 markers of the kit's SRAM abstracts
('tool:'), so the top is not signed off. The misses left, each with its cause, are listed under Status and stand
in signoff/pending.

After run r42c the RTL of both levels was mended at the ports (run r43, runs/r43_port_mends.rst): the uplink input
buffer, the window expiry between two sections, an eAxC entry written with a new ID, a message's section, the
discard count and the fill buffers at the top, the cell mask write, a joining port's lead, the latency saturation
and du_dl_tready in reset at the downlink, and the receive count of a frame begun inside another in the partition.
Every mend has a directed bench case that fails on the RTL before it. Run r44 (runs/r44_port_mends.rst) mended
four more at the top: held copies of an eAxC entry's old ID, the order of one eAxC's messages with several fill
buffers, DL_LATENCY under a queue, and the combiner rate at 6 and 8 lanes. It also shortened in the RTL the two
paths that stopped run r43's top. Run r44 rebuilt both levels from the committed files on a new machine. The
partition signed off again with run r43's figures, and the top's layout of the mended RTL reached the repair on
global routes at -11.7 ps of setup. Its detailed route still had 354 violations after 19 passes and 4 h 20 min
(runs/r44_top_route.rst). Run r45 (runs/r45_port_mends.rst) mended three more at the ports: a cell's message
waiting for a port that is taken out of the cell before it joined, an eAxC entry renewed twice while its first ID's
messages wait, and the combiner rate at 6 and 8 lanes at a change of symbol. Its top, built from synthesis on that
RTL with the band north of the SRAM columns held to 85% of the placement density during global placement, reached
+14.8 ps of setup after the repair on the global routes. Its detailed route had 828 violations after 13 passes, and
its markers, now written after every pass, lie in the downlink crossbar above partition 2's north-west corner,
most of them between two M5 strap pairs 2 um apart. No routed database of the mended RTL exists yet, so every
layout figure of the top in the table is still run r42c's, of the RTL before the mends.

## Targets and results

Figures come from run r41, the release run (one `make signoff` from a clean checkout, commit 797a1d4;
runs/r41_release.rst), unless another run is named. The partition's figures come from run r43,
the partition rebuilt from synthesis on the mended RTL and signed off at commit e39705c (runs/r43_port_mends.rst),
and again with the same figures in run r44. The bench figures come from run r44 (runs/r44_port_mends.rst). The top's layout figures come from run r42c (run r42's routed
database through the ECO stage of commit 533bf40; runs/r42_rebuild.rst). Earlier runs and their records are in runs/ (runs/runs.csv
and one record for each run that decided something). Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO, uncontended | at most 12 cycles | 11 cycles | bench `workload`, r44 partition sign-off and bench runs of the top |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload`, r44 |
| Combiner cycles per PRB | at most 6 at the delivered 4 lanes; 4 at 6 lanes, 3 at 8 | 6 at 4 lanes; 4.00 at 6 lanes, 3.00 at 8, also with one symbol per section after a du_ul stall | bench `ul_burst`, r45; flow/scripts/bench_lanes.py (`ul_rate`, `ul_rate_symbols`), r45 |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench, 1.15 us of bank space | bench `ul_skew_1050`, r44; flow/scripts/ul_window.py, r41 |
| Coverage, lines and branches | at least 90% | partition 97.99% and 97.67%; top 99.16% and 98.86% | r44 partition sign-off; top: r44 CI function check at commit 6c00129 |
| Mutants, all and control | 85% and 70% | partition 96.7% and 85.0% (95.0% in the r44 CI check); top 90.0% and 85.0% | r44 partition sign-off; top: r44 CI function check at commit 6c00129 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) on the mended RTL; release 1.0: SIGNOFF PASS, `--release` 28 checks | r43 (commit e39705c) and r44; r41 |
| Partition routed setup and hold, both modes, every corner | at least 0 | +7.6 ps setup, +6.0 ps hold (shift mode at FF) | r43 sign-off |
| Partition clock pin slew at TT | at most 60 ps | 47.3 ps | r43 sign-off |
| Partition static IR drop | at most 1% | VDD 0.310%, VSS 0.299% | r43 sign-off |
| Partition power at SS | (recorded) | 4.004 mW | r43 sign-off |
| Partition outline and area | 1:2 at 58%; at most 6,430 um2 | 56.70 x 113.40 um (6,429.8 um2); 57.5% at the floorplan | flow/scripts/check_floorplan.tcl (CI), r41 goals and project checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, drc open ('tool:' row); release 1.0 (r41): SIGNOFF FAIL | r42c |
| Top cells | at most 294,000 synthesized | mended RTL (r44): 104,643 synthesized, 103,429 placed, 111,585 after the repair on global routes; RTL before the mends: 96,477 synthesized, 102,906 after the ECO | r44 flow; r42c sign-off |
| Top die area | at most 74,230 um2 | 289.98 x 255.96 um (74,223 um2) | r42c sign-off |
| Top routing | no violations, no shorts | 0 router violations, no short (r41: one VDD-VSS short on M7, fixed in 9bb17ba) | r42 and r42c sign-off |
| Top setup, both modes, every corner | at least 0 | +14.8 ps at SS (func) | r42c sign-off |
| Top hold, both modes, every corner | at least 0 | +5.4 ps at FF in both modes | r42c sign-off |
| Top flat timing, both netlists | at least 0 | func +14.8 ps setup, +5.4 ps hold; shift hold +4.9 ps at FF (r41: -5.9 ps) | r42c project checks |
| Top netlist against the RTL (`rtl`) | pass | 23,503 of 23,503 registers proved | r42c sign-off |
| Top LVS | pass | pass, no short and no open | r42 and r42c sign-off |
| Top DRC | no class beyond a stock block's | M4.S.2 on 282 edges, all on the kit's SRAM abstracts (open, 'tool:') | r42c sign-off, flow/scripts/sram_pin_markers.py |
| Top static IR drop at the bumps | at most 2% | VDD 1.192%, VSS 1.504% | r42c sign-off |
| Top data slew | at most 320 ps at every cell pin and partition input pin | no cell pin over (r41: 10, r42: 4); 19 partition input pins over 320 ps (missed; r42's routed top: 65, worst 839.6 ps at u_port3 `scan_in[1]`) | r42c sign-off and ECO report |
| Top clock pin slew at TT | at most 60 ps | 45.9 ps | r42c sign-off |
| Top core_clk at top registers and SRAMs | at most 350 ps | 297.4 to 372.3 ps at SS (missed) | r42c project checks (flow/scripts/clock_trees.py) |
| Top core_clk across the hierarchy | at most 100 ps | 115.3 ps (missed) | r42c project checks |
| Top scan_clk at every register | at most 350 ps | up to 444.4 ps (missed) | r42c project checks |
| Top power at SS | (recorded) | 97.90 mW | r42c sign-off |
| Top M7 tracks free over the core | at least a third | 1,551 of 4,531 (34.2%), the 47 bands | r41 `make handoff` |
| Hand-off views against the netlists | every check passes | 76 of 82; the 6 misses at the partition's `link_up` (5.5 to 6.6 ps against 5 ps); every check of the top's views passes | r41 `make handoff` |

## Status

Closed: the specification, the reference model and its generated cases, the RTL of both levels (mended at the
ports in runs r43 and r44, from commit 24ef04c), the proofs of `make formal` (the port store's head copy, which the bench cannot reach, and
the combiner's early decode), the self-checking testbench (12 runs at each level, two of them with the
directed cases of the mends), the constraints of both modes, and the partition from synthesis through GDS, its
views and its sign-off (SIGNOFF PASS in runs r43 and r44 on the mended RTL, as in runs r41 and r39). At the top, run r41 closed four of run r39's five
sign-off misses, and run r42 closed the VDD-VSS short (commit 9bb17ba) and the flat shift-mode hold (commit
9d2eeb5, delay cells at the partition entries of flat hold misses). Run r42c's ECO closed the data slew at the
kit's cell pins (commit 533bf40). `make handoff` has not been run on run r42c, so the table's rows for the M7
tracks and the hand-off views are release 1.0's.

Changed since run r42c and not yet laid out at the top: the mended RTL; the partition views' slew limit at each
input pin, which is the limit of the cells behind it less what the partition's own wire adds (220.1 to 319.9 ps in
run r44);
the route stage's repair of the test nets with the level's margin and its buffers in front of partition inputs
still over that margin (commit cd69059); and the partition's buffer beside any output pin whose net spans more
than 20 um (commit e7c628d), aimed at `link_up`, which added none in run r43's partition. The flow that makes them
is committed, and `make signoff` from a clean checkout has not yet run on it.

Open, each in signoff/pending with its figure and cause:
- M4.S.2 on the kit's SRAM abstracts ('tool:'; flow/scripts/sram_pin_markers.py stands in);
- the clock insertion: core_clk and scan_clk over 350 ps, core_clk 115.3 ps across the hierarchy (run r42c);
- the partition's `link_up` figures in its hand-off views, 5.5 to 6.6 ps early against the check's 5 ps (run r41);
- the data slew at the partitions' input pins, 19 pins over 320 ps in run r42c (flat_timing, which now measures
  it at the cells behind each pin on the flat netlists);

Not yet in signoff/pending, since no routed top of the mended RTL exists: run r45's top (105,594 cells synthesized)
reached +37.1 ps of setup after placement, +14.8 ps after the clock trees, and +14.8 ps at SS after the repair on
the global routes (hold +11.7 ps, no overflow; run r44: -11.7 ps). No partition input pin was over its slew limit
on the global routes. The detailed route fell from 78,325 router violations after its first pass to 828 after its
thirteenth and was stopped at this commit. From the fourth pass on, three quarters or more of its markers lie in the
downlink crossbar (x 120 to 180 um, y 118 to 140 um), and up to half in the 4 um between the M5 strap pairs at
156.8 and 158.8 um, whose via stacks reach every row. The ECO, the GDS and the top's sign-off of the mended RTL
are still to run, and `make signoff` from a clean checkout has not run on this RTL. The ECO stage's scripts find
their cells and nets by query, so no patch written for run r42c's layout is left to set aside.

Known weaknesses: the bench's input-buffer case reaches the full buffer only through the arrangement of its seed
(117) at the bench's clock phases, so a change of timing elsewhere can move it off the hazard; it fails on the RTL
before the mend only when it runs first in its host run. At 6 and 8 lanes the bench's `ul_burst` run finds no
burst to measure with the mended RTL, which drains the backlog before the run's window opens. The matcher's chain
that gives those lanes their rate exists only above 4 lanes, so only bench_lanes.py, not the sign-off bench, its
coverage or its mutants, exercises it. No legal input reaches the port store's head copy loading a record on a pop,
so the bench cannot catch a fault there, and `make formal` proves it instead. At 6 and 8 lanes the chain follows
a change of symbol only when every holding port's section ends at the same PRB; where the holders' sections end at
different PRBs and a port's next section starts another symbol, the next PRB still takes the four-cycle select
path. The bench's mask-leave case writes each CELL_MASK only after the previous APB write has completed, so its
writes land 30 to 100 ns after the start block rather than down to 20 ns.
A PRB combined with a port missing just before its entry is written with a new ID counts in UL_MISSING even when
its message is then discarded. The bench's core-reset case in the uplink catches a framer whose fill state
misses the reset only when a renewal's close is still waiting for its last PRB at the reset, a window of about 16
cycles that its sweep of reset times hits at the present timing. The four-state reset simulation starts the recovered-clock dividers (which
have no reset, as they must run through a port reset) from fixed values, and simulates five RTL files as plain
Verilog written by Yosys because Icarus 13 cannot take their indexed multi-dimensional packed arrays; the scan
simulation is two-state and checks connections and clocking, not shift timing; surviving mutants are argued in the
mutant reports and run records, not proved; the lane reset check still lets faulty blocks that are not next to each
other pass within one restart; the project's floorplan check reads scan chains only before the clock-tree stage
restitches them; one of the top's M5 straps stands 0.336 um from u_port2's east edge, where the grid builder drops
42 of its M5-M8 vias.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests and case freshness, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement and the top's synthesis, `signoff run --early` on each level, and the floorplan and scan checks |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make ru_port-place`, `make thames_fhm-place` | synthesis, floorplan, scan and placement of a level, a database saved after each stage under build/ |
| `make ru_port-final`, `make ru_port-views` | the partition through clock trees, routing, ECO and GDS, then its LEF, netlist and one Liberty per corner |
| `make thames_fhm-final` | the top through its clock trees, the shift stage (shift-mode hold repair in a session of its own), routing, an ECO stage and GDS |
| `make thames_fhm-cts BLOCK_VIEWS=folder` | a top stage on a saved copy of the partition's views |
| `make signoff` | every level to GDS, `signoff run` at both levels, `make project-checks` (flat timing with the slew at every partition input pin, clock trees across the hierarchy, Gray buses, SLVT and floorplan, alignment window, scan shift and four-state reset simulations, the combiner rate and the uplink cases at 6 and 8 lanes, the proofs of `make formal`), then `make handoff` |
| `make formal` | SymbiYosys proofs of the uplink port store's head copy and the combiner's early group decode, on the committed RTL (`FORMAL_RTL=folder` for another copy) |
| `signoff run signoff/LEVEL.toml --release` | the release bars at one level, after `make signoff`: every check, and any open item fails |
| `make LEVEL-picture PICTURE_STAGE=final` | the layout picture of a stage's database, cells coloured by unit |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and early Liberty of each corner, netlists, parasitics, SDC of each mode), checked against each other and against the netlists (Thames-FHM integration, Views) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
