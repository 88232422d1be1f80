# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top after the ECO, cells coloured by unit, the four partitions below (run r41)](runs/thames_fhm_final.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests), the review table and the integration notes for the chip.

**Release 1.0 (run r41, built from commit 797a1d4) is not signed off.** The partition `ru_port` is: its whole
sign-off run and its `--release` run both end in SIGNOFF PASS. The top `thames_fhm` ends in SIGNOFF FAIL, and its
`--release` run in SIGNOFF FAIL (routing and lvs on one VDD-VSS short, drc and electrical open). The misses, each
with its cause, are listed under Status and stand in signoff/pending. The release record is runs/r41_release.rst.

## Targets and results

Figures come from run r41, the release run (one `make signoff` from a clean checkout, commit 797a1d4;
runs/r41_release.rst), unless another run is named. Earlier runs and their records are in runs/ (runs/runs.csv
and one record for each run that decided something). Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO, uncontended | at most 12 cycles | 11 cycles | bench `workload`, r41 sign-off of both levels |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload`, r41 |
| Combiner cycles per PRB | at most 6 | 6 | bench `ul_burst`, r41 |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench, 1.15 us of bank space | bench `ul_skew_1050`, flow/scripts/ul_window.py, r41 |
| Coverage, lines and branches | at least 90% | partition 97.30% and 97.64%; top 98.99% and 98.88% | r41 sign-off |
| Mutants, all and control | 85% and 70% | partition 93.3% and 80.0%; top 90.0% and 90.0% | r41 sign-off |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks; `--release`: 28, record among them) | r41 |
| Partition routed setup and hold, both modes, every corner | at least 0 | +11.7 ps setup, +8.4 ps hold at FF | r41 sign-off |
| Partition clock pin slew at TT | at most 60 ps | 47.0 ps | r41 sign-off |
| Partition static IR drop | at most 1% | VDD 0.372%, VSS 0.289% | r41 sign-off |
| Partition power at SS | (recorded) | 3.877 mW | r41 sign-off |
| Partition outline and area | 1:2 at 58%; at most 6,430 um2 | 56.70 x 113.40 um (6,429.8 um2); 57.5% at the floorplan | flow/scripts/check_floorplan.tcl (CI), r41 goals and project checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (below) | r41 |
| Top cells | at most 294,000 synthesized | 96,477 synthesized (88,895 without buffers and ties), 102,858 placed | r41 sign-off, flow |
| Top die area | at most 74,230 um2 | 289.98 x 255.96 um (74,223 um2) | r41 sign-off |
| Top routing | no violations, no shorts | 0 router violations; 1 VDD-VSS short on M7 (missed; cause fixed in 9bb17ba, not rebuilt) | r41 sign-off |
| Top setup, both modes, every corner | at least 0 | +13.9 ps at SS (func) | r41 sign-off |
| Top hold, both modes, every corner | at least 0 | +6.2 ps at FF in both modes (r39: shift -6.9 ps) | r41 sign-off |
| Top flat timing, both netlists | at least 0 | func +7.7 ps setup, +6.2 ps hold; shift hold -5.9 ps at FF (missed) | r41 project checks |
| Top netlist against the RTL (`rtl`) | pass | 23,503 of 23,503 registers proved (r39: missed) | r41 sign-off |
| Top LVS | pass | the same short (missed); 0 opens | r41 sign-off |
| Top DRC | no class beyond a stock block's | M4.S.2 on 282 edges, all on the kit's SRAM abstracts (open, 'tool:') | r41 sign-off, flow/scripts/sram_pin_markers.py |
| Top static IR drop at the bumps | at most 2% | VDD 1.192%, VSS 1.505% (r39: VSS 2.028%) | r41 sign-off |
| Top data slew | at most 320 ps | 385.1 ps on the worst of 10 pins at SS (missed; r39: 104 pins) | r41 sign-off |
| Top clock pin slew at TT | at most 60 ps | 45.7 ps | r41 sign-off |
| Top core_clk at top registers and SRAMs | at most 350 ps | 296.8 to 372.7 ps at SS (missed; r39: 414.6) | r41 project checks (flow/scripts/clock_trees.py) |
| Top core_clk across the hierarchy | at most 100 ps | 116.4 ps (missed; r39: 141.8) | r41 project checks |
| Top scan_clk at every register | at most 350 ps | up to 442.6 ps (missed) | r41 project checks |
| Top power at SS | (recorded) | 97.87 mW | r41 sign-off |
| Top M7 tracks free over the core | at least a third | 1,551 of 4,531 (34.2%), the 47 bands | r41 `make handoff` |
| Hand-off views against the netlists | every check passes | 76 of 82; the 6 misses at the partition's `link_up` (5.5 to 6.6 ps against 5 ps); every check of the top's views passes | r41 `make handoff` |

## Status

Closed: the specification, the reference model and its generated cases, the RTL of both levels (frozen at commit
24ef04c), the self-checking testbench (12 runs at each level), the constraints of both modes, and the partition
from synthesis through GDS, its views and its sign-off (SIGNOFF PASS in run r41, as in run r39). At the top, run r41
closed four of run r39's five sign-off misses: shift-mode hold, the 8 unnamed registers (`rtl`), the VSS drop and
most of the data slew; 22 of its checks pass outright.

Open, each in signoff/pending with its figure and cause:
- one VDD-VSS short on M7 under a partition strap that stood outside its partition (routing, lvs); fixed at its
  cause in commit 9bb17ba, which has not been built to sign-off yet;
- data slew on 10 pins at SS, the worst at a delay cell of the ECO placed at an SRAM's origin instead of its pin
  (fixed in commit 3b86539, not built yet) and at two delay cells of the shift stage;
- M4.S.2 on the kit's SRAM abstracts ('tool:'; flow/scripts/sram_pin_markers.py stands in);
- flat shift-mode hold at u_port1's rewrite_data registers, -5.9 ps at FF, which sign-off's view-based timing
  does not see, since a check of the partition's view takes no derate; from commit 9d2eeb5 the top's ECO adds
  delay cells at the partition entries of flat hold misses (not yet routed or judged);
- the clock insertion: core_clk and scan_clk over 350 ps, core_clk 116.4 ps across the hierarchy;
- the partition's `link_up` figures in its hand-off views, 5.5 to 6.6 ps early against the check's 5 ps.

Known weaknesses: the four-state reset simulation starts the recovered-clock dividers (which have no reset, as
they must run through a port reset) from fixed values, and simulates five RTL files as plain Verilog written by
Yosys because Icarus 13 cannot take their indexed multi-dimensional packed arrays; the scan simulation is
two-state and checks connections and clocking, not shift timing; surviving mutants are argued in the mutant
reports, not proved; the lane reset check still lets faulty blocks that are not next to each other pass within one
restart; the project's floorplan check reads scan chains only before the clock-tree stage restitches them; one of
the top's M5 straps stands 0.336 um from u_port2's east edge, where the grid builder drops 42 of its M5-M8 vias.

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
| `make signoff` | every level to GDS, `signoff run` at both levels, `make project-checks` (flat timing, clock trees across the hierarchy, Gray buses, SLVT and floorplan, alignment window, scan shift and four-state reset simulations), then `make handoff` |
| `signoff run signoff/LEVEL.toml --release` | the release bars at one level, after `make signoff`: every check, and any open item fails |
| `make LEVEL-picture PICTURE_STAGE=final` | the layout picture of a stage's database, cells coloured by unit |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and early Liberty of each corner, netlists, parasitics, SDC of each mode), checked against each other and against the netlists (Thames-FHM integration, Views) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
