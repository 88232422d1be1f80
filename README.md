# Thames-FHM

Thames-FHM is a shared-cell eCPRI fronthaul multiplexer core for ASAP7 at 1.03125 GHz. It joins one 100G DU link
(128-bit AXI4-Stream each way) to four 25G RU ports (66-bit 64b/66b block interfaces). Downlink IQ messages are
classified by eAxC ID, buffered once in four 256 x 128 SRAM banks and copied to every port of their cell, where
each port rewrites its header, appends the FCS and encodes the lane. Uplink PRBs from the ports are aligned by tag
in eight 256 x 64 banks, decompressed, summed with saturation, recompressed and sent to the DU as one message.
The top level `thames_fhm` holds the buffers, the combiner and the APB3 register file, and places four copies of
the hardened partition `ru_port`.

![Top level after global placement](runs/thames_fhm_gplace.png)

The specification is in doc/: the plan (sizes, latency table, clocks, floorplan, power), the interface (ports,
frame formats, registers, concurrent requests) and the review table.

## Targets and results

The bench figures come from `signoff run signoff/thames_fhm.toml --only lock,design,bench,mutants` (the CI
step) on the RTL and bench of commit ffd3e68; the placement figures from the runs in runs/runs.csv, whose records
say which RTL they placed.

| Target | Limit | Result | Run |
|---|---|---|---|
| Downlink latency, DU word to transmit FIFO | at most 12 cycles | 11 cycles | bench `workload` (`signoff --only bench`) |
| DU words accepted per cycle | at least 1.0 | 1.0 | bench `workload` |
| Combiner cycles per PRB | at most 6 | 6.00 | bench `ul_burst` |
| Uplink alignment window | at least 1.0 us | 1.05 us (1050 ns skew combined from both ports) | bench `ul_skew_1050` |
| Partition placed setup WNS at SS | at least -48 ps | +174.0 ps | r08 (runs/runs.csv; method in runs/r03_partition_placement.rst) |
| Top placed setup WNS at SS | at least -48 ps | -346.2 ps (missed) | r14 (runs/r12_top_global_placement.rst) |
| Partition cells | estimate 22,000 | 21,530 synthesized, 20,234 placed | r01, r08 |
| Top cells (partitions aside) | estimate 19,000; at most 57,000 synthesized | 96,535 synthesized | runs/combiner_lanes.rst |
| Partition outline | 1:2 at 58% | 53.5 x 107.2 um, 58% before scan, 64% placed | runs/r01_first_synthesis.rst |
| SLVT share | at most 28% | 9.8% partition, 10.6% top (placed) | runs/runs.csv |
| Clock trees, routing, IR drop, DRC, LVS | see the plan | not reached | |

Items not met stand in signoff/pending with their figures.

## Status

Closed: the specification, the reference model and its generated cases, the complete RTL of both levels, the
self-checking testbench (12 runs, passing at both levels), the constraints of both modes, synthesis, floorplans
and scan insertion of both levels, and placement of the partition. The top was placed, but its flow stage stops
at check_setup (1,421 partition pins timed only against scan_clk, held at 0 in func), so run r14 legalized it in a
scratch session.

Open (each stands in signoff/pending with its figure):
- The top's synthesized size is five times its estimate and misses the size check.
- The top's mutants check catches 25 of its 30 drawn mutants, one short of the bar; the partition's passes
  (28 of 30, 17 of 20).
- Placed timing of the top misses its target (-346.2 ps in run r14); the worst paths were in the uplink match logic
  and the register decode, both since shortened in the RTL but not yet placed again.
- Clock trees, routing, GDS, hand-off views and a full `signoff run` are not done at either level.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests and case freshness, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through global placement and the top's synthesis, `signoff run --early` on each level, and the floorplan and scan checks |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make ru_port-place`, `make thames_fhm-place` | synthesis, floorplan, scan and placement of a level, a database saved after each stage under build/ |
| `make signoff` | every level to GDS and its sign-off (not yet complete) |

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.
