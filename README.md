# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top after the ECO, cells coloured by unit, the four partitions below (run r46)](runs/thames_fhm_final.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests), the review table and the integration notes for the chip.

The partition `ru_port` is signed off: its whole sign-off run on run r46's build ends in SIGNOFF PASS, with the
figures of runs r43 and r44. The top `thames_fhm` is not signed off. The layout that is handed over is run r46's,
of the mended RTL, which the files of commit 1f3ddc1 build (record at commit 7819a2c); its whole sign-off run
ended in SIGNOFF OPEN with 28 checks passed and only drc open, on the M4.S.2 markers of the kit's SRAM abstracts
('tool:'). The head's top clock file builds trees that run r46's layout lacks (straightened branches, trunks to
the partitions through corner buffers beside the banks, delay buffers in front of early subtrees). Run r47 routed
the top with it to 0 violations; its ECO, final stage, sign-off, project checks and hand-off were not run
(runs/r47_clock_trees.rst). The misses left, each with its cause, are listed under Status and stand in
signoff/pending. Run r46's layout holds every mend at the ports, and its hand-off views are those that
`make handoff` built from it. The release run, `make signoff` from a clean checkout, has not been run (Status).

## Targets and results

Figures come from run r46, which built both levels from synthesis in one build folder on the RTL of commit e60c6f7
(runs/r46_crossbar_route.rst): its whole sign-off run of each level, `make project-checks` and `make handoff`.
The bench figures at 6 and 8 lanes come from run r45 (runs/r45_port_mends.rst), and the coverage and mutant figures
from the CI check of commit f62f161. Earlier runs and their records are in runs/ (runs/runs.csv and one record for
each run that decided something). Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO, uncontended | at most 12 cycles | 11 cycles | bench `workload`, r46 sign-off of both levels |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload`, r46 |
| Combiner cycles per PRB | at most 6 at the delivered 4 lanes; 4 at 6 lanes, 3 at 8 | 6 at 4 lanes; 4.00 at 6 lanes, 3.00 at 8, also with one symbol per section after a du_ul stall | bench `ul_burst`, r46; flow/scripts/bench_lanes.py (`ul_rate`, `ul_rate_symbols`), r45 figures, all cases passed again in r46's project checks |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench, 1.15 us of bank space | bench `ul_skew_1050` and flow/scripts/ul_window.py, r46 |
| Coverage, lines and branches | at least 90% | partition 97.99% and 97.67%; top 99.16% and 98.86% | r46 sign-off |
| Mutants, all and control | 85% and 70% | partition 96.7% and 95.0%; top 90.0% and 85.0% | r46 sign-off |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | r46 (as r43 and r44) |
| Partition routed setup and hold, both modes, every corner | at least 0 | +7.6 ps setup, +6.0 ps hold (shift mode at FF) | r46 sign-off |
| Partition clock pin slew at TT | at most 60 ps | 47.3 ps | r46 sign-off |
| Partition static IR drop | at most 1% | 0.310% (1.95 mV) | r46 sign-off |
| Partition power at SS | (recorded) | 4.004 mW | r46 sign-off |
| Partition outline and area | 1:2 at 58%; at most 6,430 um2 | 56.70 x 113.40 um (6,429.8 um2); 57.5% at the floorplan | flow/scripts/check_floorplan.tcl (CI); r46 sign-off and project checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, drc open ('tool:' row) | r46 |
| Top cells | at most 294,000 synthesized | 105,594 synthesized, 112,351 after the ECO | r46 flow |
| Top die area | at most 74,230 um2 | 289.98 x 255.96 um (74,223 um2) | r46 sign-off |
| Top routing | no violations, no shorts | 0 router violations, no short | r46 sign-off |
| Top setup, both modes, every corner | at least 0 | +14.5 ps at SS (func) | r46 sign-off |
| Top hold, both modes, every corner | at least 0 | +6.7 ps at FF in both modes | r46 sign-off |
| Top flat timing, both netlists | at least 0 | func +14.5 ps setup, +6.7 ps hold; shift hold +4.8 ps at FF | r46 project checks |
| Top netlist against the RTL (`rtl`) | pass | pass | r46 sign-off |
| Top LVS | pass | pass, no short and no open | r46 sign-off (after the fill of commit 3b5fd02) |
| Top DRC | no class beyond a stock block's | M4.S.2 on 260 edges, all on the kit's SRAM abstracts (open, 'tool:') | r46 sign-off, flow/scripts/sram_pin_markers.py |
| Top static IR drop at the bumps | at most 2% | 1.510% (9.5 mV) on the worse rail | r46 sign-off |
| Top data slew | at most 320 ps at every cell pin and partition input pin | no cell pin over; partition input pins at most 275.6 ps (u_port1 `dl_data[93]`) | r46 sign-off and project checks |
| Top clock pin slew at TT | at most 60 ps | 45.2 ps | r46 sign-off |
| Top core_clk at top registers and SRAMs | at most 350 ps | 282.5 to 381.1 ps at SS (missed) | r46 project checks (flow/scripts/clock_trees.py) |
| Top core_clk across the hierarchy | at most 100 ps | 146.9 ps (missed) | r46 project checks |
| Top scan_clk at every register | at most 350 ps | up to 472.9 ps (missed) | r46 project checks |
| Top scan_clk at the partition pins | about 150 ps | 198.4 to 200.4 ps (missed) | r46 project checks |
| Top power at SS | (recorded) | 99.15 mW | r46 sign-off |
| SLVT share, top and four partitions | at most 28% | 13.5% (27,090 of 201,015 cells) | r46 project checks |
| Top M7 tracks free over the core | at least a third | 1,551 of 4,531 (34.2%), the 47 bands | r46 `make handoff` |
| Hand-off views against the netlists | every check passes | 82 of 82 | r46 `make handoff` |

## Status

Closed: the specification, the reference model and its generated cases, the RTL of both levels with every mend at
the ports, the proofs of `make formal` (the port store's head copy, which the bench cannot reach, and the
combiner's early decode), the self-checking testbench (12 runs at each level, two of them with the directed cases
of the mends, and bench_lanes.py at 6 and 8 lanes), the constraints of both modes, the partition from synthesis
through GDS, its views and its sign-off, and the top from synthesis through GDS on the mended RTL (run r46). On that
layout flat timing passes in both modes with no partition input pin over 320 ps, and every check of the hand-off
views passes, the partition's `link_up` figures included.

Open, each in signoff/pending with its figure and cause:
- M4.S.2 on the kit's SRAM abstracts ('tool:'; flow/scripts/sram_pin_markers.py stands in and places all 260 edges
  on the SRAMs' own rectangles);
- the clock insertion, the four clock rows of the table above. In run r46's trees branch buffers stood at the
  centres of their loads, and the partitions' trunks split at a hub in the crossbar band, whose nets detoured on
  the routes; scan_clk at every register is also held up by the partition's own scan path (up to about 270 ps
  from its first cell, where the plan allows about 190 ps). The head's clock file mends the branches and the
  hub. On run r47's routed top, flat with the partition's final views (flow/scripts/routed_clock_trees.sh),
  core_clk spans 96.0 ps across the hierarchy, within its target, while core_clk reaches the top's registers and
  SRAMs at up to 377.0 ps, scan_clk every register at up to 462.5 ps and the partition pins at 150.7 to
  191.8 ps: over their targets and over the figures listed before run r46 (372.3, 444.2 and 172.1 ps), the west
  scan_clk branch about 22 ps later than on its global routes (runs/r47_clock_trees.rst).

Not run: the release run, `make signoff` from a clean checkout. Run r46 was built in one build folder while the
flow changed. Synthesis through the ECO ran on the files of commit 3ea5725, and the top's final stage ran again on
commit 3b5fd02 from the same ECO database. The partition's final stage also ran again there, and its database came
out the same. Commit 294ae66 changes only a comment in the top's setup file. The `--release` runs of the
sign-off command were not made either. Run r47's ECO, final stage, GDS, whole sign-off of the top, project checks
and hand-off were not run; in a build folder that holds its stages, `make thames_fhm-final` goes on from its
routed database.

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
restitches them; sign-off's drc deck ran on 151 of the top's 754 windows, so markers in the others were not
looked for; one of the top's M5 straps stands 0.336 um from u_port2's east edge, where the grid builder drops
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
