# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top GDS, M2 to M7 (run r36)](runs/thames_fhm_final.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests), the review table and the integration notes for the chip.

The design is not signed off. The partition's whole sign-off run ends in SIGNOFF OPEN with two misses. Run r37's
top has no final layout: its detailed route had 249 violations left after 12 passes when the session that ran it
ended, and it has had no sign-off run of its own.

## Targets and results

Figures come from run r37, which rebuilt both levels from synthesis on the flow of the commit that carries this
README's table, unless another run is named. The runs and their records are in runs/ (runs/runs.csv and one
record for each run that decided something). Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO, uncontended | at most 12 cycles | 11 cycles | bench `workload`, partition sign-off r37 |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload` |
| Combiner cycles per PRB | at most 6 | 6 | bench `ul_burst` |
| Uplink alignment window | at least 1.0 us | 1.05 us from the bench, 1.15 us of bank space | bench `ul_skew_1050`, flow/scripts/ul_window.py |
| Partition coverage, lines and branches | at least 90% | 97.30% and 97.64% | r37 partition sign-off |
| Partition mutants, all and control | 85% and 70% | 93.3% and 80.0% | r37 partition sign-off |
| Partition routed setup and hold, both modes, every corner | at least 0 | +13.7 ps setup at SS, +9.2 ps hold at FF | r37 partition sign-off |
| Partition netlist against the RTL (`rtl`) | pass | pass (5,474 of 5,553 next states proved, the rest in 64 random runs) | r37 partition sign-off |
| Partition DRC and LVS | no class beyond a stock block's | both pass (drc 1,439 s, lvs 90 s) | r37 partition sign-off |
| Partition static IR drop | at most 1% | 0.369% (2.32 mV) | r37 partition sign-off |
| Partition power at SS | (recorded) | 3.855 mW | r37 partition sign-off |
| Partition clock pin slew at TT | at most 60 ps | 69.6 ps on 21 of 5,553 pins (missed) | r37 partition sign-off |
| Partition data slew | at most 320 ps | 355.7 ps on 2 pins at a scan input (missed) | r37 partition sign-off |
| Partition outline and area | 1:2 at 58%; at most 6,430 um2 | 56.70 x 113.40 um (6,429.8 um2), 57.5% | flow/scripts/check_floorplan.tcl, r37 goals |
| Top cells | at most 294,000 synthesized | 96,264 synthesized (planned 98,000) | r37 size check |
| Top die area | at most 74,230 um2 | 289.98 x 255.96 um (74,223.3 um2) | r37 floorplan |
| Top placed setup WNS at SS | at least -48 ps | +13.4 ps | r37 (placement stage) |
| Top core_clk at top registers and SRAMs | at most 350 ps | 297.1 to 367.4 ps at SS on placement parasitics (missed) | r37 (clock-tree stage, flow/scripts/clock_stage.tcl) |
| Top global routing | no overflow | 0 overflows, 24.1% of tracks | r37 |
| Top setup and hold before detailed routing | at least 0 | -7.3 ps setup at SS, +15.0 ps hold at FF | r37 (repair on global routes) |
| Top `constrained` and `crossings` | pass | both pass with the partition pins timed by mode (run r36's final database) | r37 constraints |

Items not met stand in signoff/pending with their figures and causes.

## Status

Closed: the specification, the reference model and its generated cases, the RTL of both levels (frozen at commit
24ef04c), the self-checking testbench (12 runs at each level), the constraints of both modes, and the partition
from synthesis through GDS, its views and its whole sign-off run, in which every check but two passes, drc and lvs
among them since the stream fault that had inflated their time and memory was found and fixed
(runs/gds_stream_study.rst). The top's `constrained` and `crossings` checks pass since its constraints time each
partition pin against the clock that the partition's muxes pass in each mode. The incremental ECO's stop at
DRT-1231 is traced to routed wires cut inside their own pins and fixed (runs/eco_drt1231.rst).

Open, each in signoff/pending: the partition's clock pin slew at TT (21 pins) and the slew at one scan input; the
top's clock insertion (core_clk up to 367.4 ps, the partitions' scan_clk registers up to about 413 ps, against
350 ps); the top's shift-mode hold at FF, which the shift stage left at -26.0 ps; the hand-off views' M7 tracks
and earliest-output tables; and every check of run r37's top that needs its final layout.

Known weaknesses: the four-state reset simulation starts the recovered-clock dividers (which have no reset, as
they must run through a port reset) from fixed values, and simulates five RTL files as plain Verilog written by
Yosys because Icarus 13 cannot take their indexed multi-dimensional packed arrays; the scan simulation is
two-state and checks connections and clocking, not shift timing; surviving mutants are argued in the mutant
reports, not proved; the lane reset check still lets faulty blocks that are not next to each other pass within one
restart.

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
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty of each corner, netlists, parasitics, SDC of each mode), checked against each other and against the netlists (Thames-FHM integration, Views) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
