# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Partition after routing](runs/ru_port_final.png) ![Top GDS, M2 to M7, router violations in black (run r36)](runs/thames_fhm_final.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests) and the review table. The integration notes give the chip what it
needs to place, power, route, clock and test the core.

## Targets and results

Bench, coverage and mutant figures come from the sign-off checks of this pass (the partition in run r20, the top
in run r32, both on RTL of the freeze); layout figures from the runs in runs/runs.csv, those of the top's runs
r30 and r31 from the flow of commits 51553ec and 27acba5, run r32 from the flow of commit bf2c37f, run r33
from the flow of commit 1b0683f, and run r34 (both levels rebuilt on a new machine, the partition on the flow of
commit 3601e90 and the top from its synthesis through GDS and sign-off checks on the flow of commit 40c5ddd, with
the flat checks of commit 113e21f), run r35 (the top again from its clock trees on the flow of commit 3d53161,
routed with the 64-pass limit and without an ECO), and run r36 (the top from its floorplan on the flow of commit
a2ffac7, with the south strip kept free, the grid strengthened and fed at the bumps, and a Vt-swap ECO). Figures
that rest on the typical-only SRAM views are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO | at most 12 cycles | 11 cycles | bench `workload` |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload` |
| Combiner cycles per PRB | at most 6 | 6.00 | bench `ul_burst` |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench (1.00 to 1.05 us over the skew runs), 1.15 us of bank space | bench `ul_skew_1050`, flow/scripts/ul_window.py |
| Coverage, lines and branches | at least 90% | top 98.99% and 98.88%, partition 97.30% and 97.64% | `signoff --only coverage` |
| Mutants, all and control | 85% and 70% | top 27 of 30 and 18 of 20, partition 28 of 30 and 17 of 20 | `signoff --only mutants` |
| Partition placed setup WNS at SS | at least -48 ps | +155.4 ps | r15 (placement stage) |
| Top placed setup WNS at SS | at least -48 ps | -6.4 ps (partition Liberty of r15) | r26, runs/r25_top_placement.rst |
| Top placed setup WNS at SS, final partition views | at least -48 ps | +12.2 ps with the south strip kept free (r30: -8.8 ps) | r36 (placement stage) |
| Partition routed setup and hold | at least 0 | +13.4 ps setup, +2.4 ps hold, both modes, all corners (r20: +9.05 and +1.89 ps) | r34 (sign-off timing checks on the rebuilt final database) |
| Partition core_clk insertion inside the partition | at most 250 ps | 177 to 206 ps at SS | r15 |
| Top core_clk at top registers | 300 to 350 ps | 354.4 to 419.6 ps at SS on the final layout (missed; r35: 355.1 to 503.3 ps) | r36 (`make project-checks`) |
| core_clk across the hierarchy | 100 ps | 113.1 ps on the final layout, the partitions' registers at 414.7 to 467.5 ps (missed; r35: 148.2 ps) | r36 (`make project-checks`) |
| ru_tx_clk across the four partitions | 80 ps | 29.2 ps, registers at 198.9 to 228.1 ps on the final layout | r36 (`make project-checks`) |
| Gray-bus skew and per-bit delay | 200 ps and 800 ps | 18.6 ps and 222.8 ps on the final layout | r36 (flow/scripts/gray_skew.py) |
| Partition cells | estimate 22,000 | 21,192 synthesized, 21,957 placed | r18 |
| Top cells (partitions aside) | estimate 19,000; at most 57,000 synthesized | 97,728 synthesized; 89,915 by the size check, buffers and ties aside (missed) | signoff/pending |
| Partition outline | 1:2 at 58% | 56.70 x 113.40 um, 57.5% at the floorplan | flow/scripts/check_floorplan.tcl |
| SLVT share | at most 28% | 10.6% partition, 13.5% top, 12.2% both (final databases) | r36 (flow/scripts/floorplan_targets.tcl) |
| Static IR drop, partition share | at most 1% | 0.365% (2.30 mV) | r20 |
| Partition power at TT | (recorded) | 3.85 mW | r20 |
| Partition LVS and DRC | no class beyond a stock block's | no verdict on the final database: lvs over 42 GB of memory (r20) and stopped again by a memory guard in r36, drc windows of 13 to 166 minutes (open) | r20, r36 |
| Top global routing | no overflow | 0 overflows, 22.8% of tracks with 10% of M2 to M6 in reserve | r36 |
| Top setup and hold before detailed routing | at least 0 | +3.4 ps setup at SS, +15.0 ps hold at FF (r35: +2.8 and +14.8 ps) | r36 (repair on global routes) |
| Top detailed routing | no violation | 0 violations after 22 passes (r35: 2 after 52) | r36 |
| Top routed setup and hold | at least 0 | func: setup at SS and hold at FF met (+10.4 and +7.8 ps in the ECO stage's extraction); shift: -11.4 ps hold at FF (15 endpoints), met at SS and TT (missed; r35: -121.7, -12.5 and -12.5 ps) | r36 (sign-off checks on the final database) |
| Top clock pin slew at TT | at most 60 ps | 71.0 ps on 10 of 23,388 pins (missed; r35: 49.4 ps at most, passing) | r36 (sign-off checks) |
| Top power and static IR drop | (recorded); at most 2% | 81.00 mW (52.52 mW of it in partitions and SRAMs, from their views; clock 14.20 mW); 1.718% (10.8 mV) on VSS and 1.39% on VDD, fed at the bump map's points (r35: 2.045% fed over every M9 strap, 3.445% at the bumps) | r36 (sign-off checks) |
| Top DRC and LVS | no class beyond a stock block's | no verdict: see the open items | r32 (not run again in r33 to r36) |

Items not met stand in signoff/pending with their figures.

## Status

RTL freeze is declared at commit 24ef04c: 21,192 cells in the partition and 97,728 in the top (Yosys), a
partition outline of 56.70 x 113.40 um and a top die of 289.98 x 245.16 um. Later RTL changes need a reason from
a report, a review or a failing test. The RTL is unchanged since; the top's die grew to 289.98 x 255.96 um in run
r33, a floorplan change that gives the band between the partition row and the banks room for its wires (the
plan, Floorplan).

Closed: the specification, the reference model and its generated cases, the RTL of both levels, the
self-checking testbench (12 runs, passing at both levels, coverage and mutants passing at both levels), the
constraints of both modes, synthesis, floorplans, scan insertion and placement of both levels with placed setup
within the target, the partition through its own clock trees, routing, ECO, GDS and views, and the top through
detailed routing, fill and GDS (runs r32 and r33, in run r34 both levels again from the committed files on a
new machine, in run r35 the top again from its clock trees, and in run r36 from its floorplan). Every sign-off
check ran at both levels on their final databases, in groups, since a whole run was stopped by the kernel for
memory (the partition in run r20, the top in run r32; in run r36 every check of the top but lock, design, bench,
goals, coverage, mutants, drc and lvs, which its layout does not change or which had no verdict before), and
`make project-checks` ran on the final views of both levels (run r36). Since run r36 the top routes clean, meets
setup at SS and hold at FF in func mode, and its static IR drop, fed at the bumps, passes.

Open (each stands in signoff/pending with its figure):
- Top timing on the final database (sign-off, run r36): hold -11.4 ps at FF in shift mode on 15 endpoints, from a
  partition's ul_valid pin on scan_clk into the alignment store's FIFO counters. Setup and hold in func mode and
  shift-mode setup pass: the south strip is kept free of logic (setup at the global routes -21.5 ps against
  -135.3 ps in run r35), detailed routing ends clean, and the ECO stage takes setup from -44.1 to +10.4 ps at SS
  by moving 202 cells to SLVT, which keeps every routed wire. The flow library's incremental ECO, which would
  add hold delay cells, stops in its detailed route at a pin without an access point (DRT-1231) and is not used.
- The top's clock tree: core_clk reaches its registers at 354.4 to 419.6 ps against 300 to 350 ps, 113.1 ps
  across the hierarchy against 100 ps, partition pins at 235.0 to 240.6 ps against 200 ps; scan_clk 319.0 to
  510.4 ps against 350 ps (run r36).
- Slew misses on 81 pins at SS (128 in run r35), the worst 557.1 ps at a scan input against 320 ps, and 10 clock
  pins at 71.0 ps of slew at TT against 60 ps (run r36; the clocks check passed in run r35).
- The `rtl` check fails at both levels because Yosys merges equal registers and widens small arrays (run r19;
  3,568 of 23,509 registers at the top in run r36). A synthesis that keeps them apart passes the check on a trial
  netlist of the partition, but needs both levels laid out again.
- 7 partition clock pins reach 63.8 ps of slew at TT against 60 ps (run r34).
- No `drc` or `lvs` verdict at either level. The partition's `lvs` needs more than 42 GB on this 47 GB
  machine (a row starting with 'tool:'; the router's violation count and the stream's layout checks stand in,
  without comparing the GDS with the netlist), and the kit's DRC deck took 13 to 166 minutes a 10 um window.
  At the top (run r32), lvs was stopped at a 22 GB memory cap after 82 minutes (a 'tool:' row, as at the
  partition; sign-off's routing check stands in), and drc at a 16 GB cap 3 minutes into its deck, with no window
  finished. Neither was tried again in runs r34 to r36. The partition's lvs, tried again in run r36 with only the
  top's clock-tree stage beside it, was stopped by a memory guard after five and a half minutes.
- The top's `levels` and `record` checks need whole sign-off runs, which this machine's memory has not allowed.
- The top's synthesized size is five times its estimate and misses the size check.
- Items open with the tool: the partition views carry checks against both scan_clk and the functional clocks,
  and the partitions' own clock muxes choose between them inside, out of sign-off's sight. Its `constrained`
  and `crossings` checks therefore ask for bounds between those clocks at the partition pins and for a scheme
  on 9,763 crossings into the partitions (run r36), which the top declares physically exclusive. The rows
  start with 'tool:'; the partition's own sign-off run, which sees its muxes, stands in. Both checks, tried again
  with signoff 1.6d on the final databases of runs r34 to r36, fail as before.

Known weaknesses: the four-state reset simulation starts the recovered-clock dividers (which have no reset, as
they must run through a port reset) from fixed values, and simulates five RTL files as plain Verilog written by
Yosys because Icarus 13 cannot take their indexed multi-dimensional packed arrays; the scan simulation is
two-state and checks connections and clocking, not shift timing; the bench's latency probe does not exclude
other cells' readers; surviving mutants are argued in the mutant reports, not proved.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests and case freshness, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement and the top's synthesis, `signoff run --early` on each level, and the floorplan and scan checks |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make ru_port-place`, `make thames_fhm-place` | synthesis, floorplan, scan and placement of a level, a database saved after each stage under build/ |
| `make ru_port-final`, `make ru_port-views` | the partition through clock trees, routing, ECO and GDS, then its LEF, netlist and one Liberty per corner |
| `make thames_fhm-final` | the top through its clock trees, the shift stage (shift-mode hold repair in a session of its own), routing, an ECO stage that passes the routed database on as it is, and GDS |
| `make thames_fhm-cts BLOCK_VIEWS=folder` | a top stage on a saved copy of the partition's views |
| `make signoff` | every level to GDS, `signoff run` at both levels and `make project-checks` (the project's own checks: flat timing, clock trees across the hierarchy, Gray buses, SLVT and floorplan, alignment window, scan shift and four-state reset simulations), then `make handoff` |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty of each corner, netlists, parasitics, SDC of each mode), checked against each other and against the netlists (see Thames-FHM integration, Views) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
