# Omphacite-RDC read combiner

Omphacite-RDC is the bank-group-aware read combiner of a GDDR7 memory
controller, implemented in ASAP7 for 800 MHz. One instance serves one 32-bit
GDDR7 device. Four client ports from the L2 slices each send one 64-byte burst
read per cycle. The top hashes each request to one of four channel partitions
(`rdc_chan`, hardened once and placed four times). A partition merges the
request into a burst that is already outstanding where it can, and otherwise
allocates a new burst in one of four bank-group queues for the DRAM scheduler.
Returning data is staged at the top (`rdc_top`) and multicast through a 4x4
crossbar to every waiter of the burst. Revision B adds a waiter cap as a
functional ECO on revision A's routed partition.

![rdc_top after placement](runs/img/rdc_top_placed.png)

The picture shows `rdc_top` after placement in run P4: the four partitions in
one row, the staging SRAM pairs in the south strip, and the client registers
in the north strip.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at 1.25 ns. Clock trees, routing, GDS and a whole
`signoff` run at each level are not done yet, so no level has SIGNOFF PASS.
Revision B exists as an RTL patch with its own bench; its ECO on a routed
database is not done. The open items stand in `signoff/pending`.

## Targets and results

The table below holds the requirements' targets against the figures measured
so far, each with the run that gave it (records in `runs/`). Figures after
placement use ideal clocks and no extracted parasitics, and timing through the
SRAMs rests on their typical-only Liberty, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C), rdc_chan | 1.25 ns, WNS >= 0 | WNS +0.8 ps after placement | P3 |
| Core clock, slow corner, rdc_top | 1.25 ns, WNS >= 0 | WNS +2.4 ps after placement | P4 |
| Hold at the fast corner | >= 0 | not measured (no clock tree) | |
| Lookups per cycle (workload) | >= 3.98 | 4.00 | B1 |
| Bursts per cycle (workload) | >= 3.98 | 4.00 | B1 |
| Return data (workload) | >= 102.0 GB/s | 102.4 GB/s | B1 |
| Request latency, north pins to scheduler | <= 10 cycles | 9 | B1 |
| Return latency, south pins to first waiter | <= 8 cycles | 7 | B1 |
| Partition utilization | 52% | 52% at the floorplan, 54.7% after repair | P3 |
| Top outline | about 2:1, long edges N/S | 568.1 x 278.6 um (2.04) | P3 |
| Channels between partitions | <= 12 um | 11.66 um | P3 |
| SLVT share per level | <= 28% | 0% at both levels | P3 |
| Partition cells | about 24,000 planned | 45,426 after synthesis (TABLE_ENTRIES 32) | P3 |
| Cells after placement | rdc_chan 48,000, rdc_top 30,000 (ceilings) | 48,951 and 49,933 (over) | P4 |
| Static IR drop | 0.8% partition, 1.7% top | not measured | |
| DRC, LVS, antennas | clean | not run (no GDS) | |
| Waiter cap ECO | <= 200 cells, equivalent to patched RTL | not done | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking benches of both levels and the behavioural memory models |
| `model/` | Python reference model and the two Murphi protocol models |
| `formal/` | proof that the four-lookup match unit equals four single lookups in order |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, macro and pin placement, taps, power grid, placement and scan scripts |
| `eco/` | revision B (waiter cap) patches |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys with Z3, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels with mutants, the flow of `rdc_chan` through placement, the floorplan check, and `signoff run --early` on both levels |
| `make formal` | the match unit proof |
| `make model` | the Murphi protocol models (outside CI) |
| `make chan-place`, `make top-place` | the flow of one level through placement |
| `make signoff` | every level through the flow and the whole sign-off run |

Results go to `build/`, which is not committed. Each flow stage reruns when the
content of its inputs changes. `NUM_THREADS` (default 4) is pinned so that runs
repeat.
