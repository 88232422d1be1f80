# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top after global routing, cells coloured by unit (run r38)](runs/thames_fhm_grouted.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests), the review table and the integration notes for the chip.

The design is not signed off. The partition's whole sign-off run (run r38) passes every check but its clock pin
slew at TT, which a leaf split in the ECO fixes in a trial on the same routed partition and which lands for the
next rebuild. Run r38's top reached detailed routing with no overflow and setup and hold nearly met; the detailed
route stood at 23 violations after 36 passes, so it has no final layout and no sign-off run on one yet (status
below).

## Targets and results

Figures come from run r38 (the partition rerun from its ECO, the top from its floorplan, on the flow of commit
cb46831 with the changes named in runs/r38_rebuild.rst), unless another run is named. The runs and their records
are in runs/ (runs/runs.csv and one record for each run that decided something). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO, uncontended | at most 12 cycles | 11 cycles | bench `workload`, r38 sign-off of both levels |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload` |
| Combiner cycles per PRB | at most 6 | 6 | bench `ul_burst` |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench, 1.15 us of bank space | bench `ul_skew_1050`, flow/scripts/ul_window.py |
| Coverage, lines and branches | at least 90% | partition 97.30% and 97.64%; top 98.99% and 98.88% | r38 sign-off |
| Mutants, all and control | 85% and 70% | partition 93.3% and 80.0%; top 90.0% and 90.0% | r38 sign-off |
| Partition routed setup and hold, both modes, every corner | at least 0 | +9.8 ps setup at SS, +9.5 ps hold at FF | r38 partition sign-off |
| Partition netlist against the RTL (`rtl`) | pass | pass | r38 partition sign-off |
| Partition DRC and LVS | no class beyond a stock block's | both pass (drc 1,381 s, lvs 65 s) | r38 partition sign-off |
| Partition static IR drop | at most 1% | 0.369% (2.32 mV) | r38 partition sign-off |
| Partition power at SS | (recorded) | 3.855 mW | r38 partition sign-off |
| Partition clock pin slew at TT | at most 60 ps | 70.5 ps on 15 of 5,553 pins (missed); 47.0 ps with the leaf split, in a trial on r38's routed partition | r38 partition sign-off, runs/r38_rebuild.rst |
| Partition data slew | at most 320 ps | within the limit (r37: 355.7 ps on 2 pins) | r38 partition sign-off |
| Partition outline and area | 1:2 at 58%; at most 6,430 um2 | 56.70 x 113.40 um (6,429.8 um2), 57.5% | flow/scripts/check_floorplan.tcl, r38 goals |
| Top cells | at most 294,000 synthesized | 96,248 synthesized (planned 98,000) | r38 size check |
| Top die area | at most 74,230 um2 | 289.98 x 255.96 um (74,223.3 um2) | r38 floorplan |
| Top placed setup WNS at SS | at least -48 ps | +16.5 ps | r38 (placement stage) |
| Top floorplan check, halos included | pass | 9 of 9 items on the detailed placement | r38, flow/scripts/check_floorplan.tcl |
| Top core_clk at top registers and SRAMs | at most 350 ps | 289.7 to 357.6 ps at SS on placement parasitics (missed) | r38 (clock-tree stage, flow/scripts/clock_stage.tcl) |
| Top scan_clk at top registers | at most 350 ps | 281.7 to 349.6 ps at SS on placement parasitics | r38 (clock-tree stage) |
| Top global routing | no overflow | 0 overflows, 23.5% of tracks | r38 |
| Top setup and hold before detailed routing | at least 0 | -6.3 ps setup at SS, +13.8 ps hold at FF | r38 (repair on global routes) |
| Top M7 supply shapes in the chip's free bands | none | none on the floorplan (run r36: 2,658 and M7 plates of 55.6 um) | r38 floorplan, runs/r38_rebuild.rst |
| Top `constrained` and `crossings` | pass | both pass with the partition pins timed by mode (run r36's final database) | r37 constraints |

Items not met stand in signoff/pending with their figures and causes.

## Status

Closed: the specification, the reference model and its generated cases, the RTL of both levels (frozen at commit
24ef04c), the self-checking testbench (12 runs at each level; the top's bench, coverage and mutants pass in run
r38), the constraints of both modes, and the partition from synthesis through GDS, its views and its whole
sign-off run, in which every check but the clock pin slew at TT passes, drc and lvs among them. The top's
`constrained` and `crossings` checks pass since its constraints time each partition pin against the clock that
the partition's muxes pass in each mode. The stream fault that had inflated drc and lvs is fixed
(runs/gds_stream_study.rst), and the incremental ECO's stop at DRT-1231 is traced and fixed (runs/eco_drt1231.rst).

Open, each in signoff/pending: the partition's clock pin slew at TT (fix landed, not yet in a full rebuild); the
top's clock insertion (core_clk up to 357.6 ps, the partitions' scan_clk registers up to about 413 ps, against
350 ps); the top's drc, which on run r36's restreamed layout failed M7.W.2 (fixed in run r38's power grid) and
M4.S.2 on the kit's SRAM abstracts' own pins, where flow/scripts/sram_pin_markers.py places every marker; the
hand-off views' GDS outline and free M7 tracks on run r36, and the partition views' output tables at `link_up`
on run r39; and every check of run r38's top that needs its final layout.

Known weaknesses: the four-state reset simulation starts the recovered-clock dividers (which have no reset, as
they must run through a port reset) from fixed values, and simulates five RTL files as plain Verilog written by
Yosys because Icarus 13 cannot take their indexed multi-dimensional packed arrays; the scan simulation is
two-state and checks connections and clocking, not shift timing; surviving mutants are argued in the mutant
reports, not proved; the lane reset check still lets faulty blocks that are not next to each other pass within one
restart; the project's floorplan check reads scan chains only before the clock-tree stage restitches them.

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
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and early Liberty of each corner, netlists, parasitics, SDC of each mode), checked against each other and against the netlists (Thames-FHM integration, Views) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
