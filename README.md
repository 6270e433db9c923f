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

The picture shows `rdc_top` after placement in run P13 (made by
`flow/picture.py`): the four partitions in one row with their channels free
of cells, the staging SRAM pairs in the south strip with their pin-escape
channels free, the return engines below them, the crossbar where their beats
meet, and each client port's output registers along the north edge above its
partition.

## Status

The design is **not signed off** as a whole. The partition `rdc_chan` is
**signed off**: after a scripted ECO on its routed database (`make
chan-eco`, which repairs slew, ties, port buffers and timing and reroutes
the whole block from its guides), its whole sign-off run says SIGNOFF PASS
with 27 checks passed (run P8): setup +19.53 ps and hold +6.72 ps at the
slow corner, every pin within the slew and capacitance limits, routing, DRC
deck and LVS clean. Run P14 rebuilt it from an empty build folder with
the committed flow (synthesis to the ECO's reroute in 2 h 5 min on 14
threads) and its sign-off run again says SIGNOFF PASS, with the same
setup and hold figures and 28 checks passed. The top `rdc_top` has its first whole sign-off report, on run P9 (run
P8's tree routed against P6's partition views, with no timing repair after
the tree): lock, design, bench, coverage, mutants, gate-level simulation,
size, structure, clock-domain crossings, placement, macros, grid, routing,
power, LVS, SDC, constraints and exceptions pass; setup misses by 388.6 ps
and hold by 295.5 ps, the port registers' clock skew is 276 ps against
62.5 ps, 1,007 pins exceed the slew limit, 33 ports meet logic unbuffered,
equivalence and the RTL comparison find the 32 partition scan inputs
driven by the chains, and the partition it was built against has no
sign-off run of its own (run P11's record). The slew misses come from the
crossbar's output nets, which the router takes around the partitions
through the channels on low metal instead of over them on M7; this is the
top's next routing problem. The scan stage now gates each partition scan
input with the scan enable, the top's global route buffers bare ports and
repairs timing again, and run P11 carries these through the clock tree;
run P10's detailed route was stopped after two passes (36,069 and 9,674
violations) to free the machine for it. Run P11's global route (no
overflow; setup -158.6 ps after repair) stopped in its hold repair on a
dont_touch port buffer, which the stage now frees for that repair. Three
causes found since are fixed in the flow but not yet measured by a
sign-off run (run P13's record): the client output registers are fenced
along the north edge above their partitions for global placement (they had
gathered with the crossbar in the middle of the die; fencing the
crossbar's own output registers under each partition as well, run P12,
left the beats' broadcast unroutable); the grid's straps now reach the
rails along the partitions' edges, where run P9's 21% ground drop lay; and
the clock tree grows from two taps, one for each strip, since one tree over
both put buffers in the partition row and clocked some registers 481 ps
late (run P12). Run P13 carries these: its tree stage met setup (+2.5 ps) and
hold (+4.8 ps) on placement estimates, with 9,519 hold buffers (run P11:
18,119); its global route ended with no overflow, and setup read
-117.9 ps there before repair (run P11: -371.2 ps) and -54.4 ps after the
setup repair (run P11: -158.6 ps), with 373 endpoints still short; the
hold repair on the route's parasitics, which reroutes after each buffer,
was still running at landing, four hours into the stage. DRC: the marker
counts that earlier records quoted for run P9 lie in rules that the
command does not judge or outside their windows (run P13's record); the
top's DRC has not yet run to its end. The own floorplan check still fails the partition's routed
utilization (61.0% against its 60% allowance). Run P14 rebuilt both levels from an empty build folder: the partition
signs off again with the same figures, and the top, built against the
partition's delivered views (`views/rdc_chan`), reached -28.9 ps of setup
after its global route's setup repair; that stage was stopped in its hold
repair, whose placement estimate took the platform's clock wire
resistance and read hold misses that the tree stage had met, and it was
started again with M5 clock wires. The second start ended with the same
setup and hold -124.6 ps on the route's parasitics (the tree's branches
come apart by about 280 ps on routed clock wires), and 368 pins over the
slew limit (run P14's record). Run P15 rebuilt both levels again and
routed the top with no detailed-route violation (the flow's extraction:
setup +82.2 ps, hold -50.9 ps); a new ECO stage of the top connects the
port buffers' supply pins, which the detailed route had left on no net,
and the top's floorplan check then passes. Its sign-off run found the
final netlist functionally wrong: the tree stage's scan-chain ordering had
rewired each chain's tail through a buffer shared with functional logic,
so 3 registers and 2 SRAM data inputs differ from the synthesized netlist
and 11 of the 12 benches fail on the final netlist. The rest of that
run (every check, in three folders): setup -250.4 ps, hold -167.0 ps,
port-register skew 101.8 ps and 1,787 slew misses are open; DRC passes on
its 320 sampled windows (the top's first DRC run to its end), and grid,
LVS, routing, placement, macros, structure, crossings, the bench and the
constraint checks pass. The flow now rewires
the tail at its own pin, and the scan stage's gates in front of the
partitions are of the flavour whose timing view the flow reads (run
P15's record); the top must be routed again from its tree stage. The
partition signed off again on run P15 (SIGNOFF PASS, 28 checks). Own
checks on run P15's final files (`make -k timing scan`): the partition's
eight chains shift; the partition's skew script fails (77.9 ps across all
registers against 62.5, and its register files' clock pins up to 67 ps
from the register mean, where sign-off's port-register skew is 51.4 ps);
the flat timing, the top's skew and the top's scan shift stopped on the
RVT scan gates, which have no view there (fixed for the next run).
Revision B exists as an RTL patch with its own bench;
its ECO on a routed database is not done. The open items stand in
`signoff/pending`.

The RTL is frozen at commit 7ef76c0 (see the specification's RTL freeze
section).

## Targets and results

The table below holds the requirements' targets against the figures measured
so far, each with the run that gave it (records in `runs/`). Figures after
placement use ideal clocks and no extracted parasitics, and timing through the
SRAMs rests on their typical-only Liberty, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C), rdc_chan | 1.25 ns, WNS >= 0 | WNS +19.53 ps at sign-off (SIGNOFF PASS) | P8, P14 |
| Core clock, slow corner, rdc_top | 1.25 ns, WNS >= 0 | WNS -250.4 ps at sign-off on P15 (first routed top with repair after its tree; its netlist wrong at 5 points, see Status; flow extraction +82.2 ps); -388.6 ps at sign-off and flat on P9 (no timing repair after the tree); -94.2 ps after P10's tree; +2.5 ps after P13's two-tap tree (flow, placement parasitics); -158.6 ps at P11's global route (flow); -54.4 ps at P13's global route after setup repair (flow); -28.9 ps at P14's global route after setup repair (flow; stage stopped in its hold repair and started again) | P9, P10, P11, P13, P14, P15 |
| Hold, rdc_top | >= 0 | -167.0 ps at sign-off on P15 (FF; SS -123.4 ps; the tree's branches come apart on routed clock wires); -295.5 ps at sign-off on P9 (SS, TT, FF), shift mode -120.2 ps flat; -68.6 ps after P10's tree (18,119 buffers; flow); +4.8 ps after P13's tree (9,519 buffers; flow); -124.6 ps at P14's global route (flow, test ports free) | P9, P10, P13, P14, P15 |
| Hold, every corner, rdc_chan | >= 0 | +6.72 ps at sign-off (SS; FF +8.92, TT +13.07) | P8, P14 |
| Global-route overflow, rdc_chan | 0 | 0 | P5 |
| Global-route overflow, rdc_top | 0 | 0 (P8's tree routed in P9: 70) | P10 |
| Detailed-route violations, rdc_top | 0 | 0 (P15, flow's detailed route; P9: sign-off routing check passes) | P9, P15 |
| Pin slew, rdc_top | <= 0.32 ns | 0.871 ns worst, 1,787 pins over at SS (P15 sign-off); 1.745 ns worst, 1,007 pins over (crossbar outputs routed around the partitions) (P9); 642 misses repaired at global route (P11, flow) | P9, P11, P15 |
| Clock skew at port registers, rdc_top | <= 62.5 ps | 101.8 ps (slow corner, P15 sign-off; 315 of 4,050 port registers over); 276 ps (slow corner) (P9); two-tap tree: register groups 546 to 589 ps after the tree stage (P13 trial, placement parasitics) | P9, P13, P15 |
| Detailed-route violations, rdc_chan | 0 | 0 (ECO reroute) | P8 |
| Pin slew, rdc_chan | <= 0.32 ns | 0.2956 ns worst (SS) | P8 |
| Port buffers, rdc_chan | every port | every port buffered | P8 |
| Clock skew at port registers, rdc_chan | <= 62.5 ps | 51.4 ps (slow corner) | P8 |
| Lookups per cycle (workload) | >= 3.98 | 4.00 | B1 |
| Bursts per cycle (workload) | >= 3.98 | 4.00 | B1 |
| Return data (workload) | >= 102.0 GB/s | 102.4 GB/s | B1 |
| Request latency, north pins to scheduler | <= 10 cycles | 9 | B1 |
| Return latency, south pins to first waiter | <= 8 cycles | 7 | B1 |
| Partition utilization | 52% | 52% at the floorplan, 61.0% routed (own check allows 60%: miss) | P6 |
| Top outline | about 2:1, long edges N/S | 568.1 x 278.6 um (2.04) | P3 |
| Channels between partitions | <= 12 um | 11.66 um | P3 |
| SLVT share per level | <= 28% | rdc_chan 1.9% routed (P6); rdc_top 0% placed (P3) | P6 |
| Partition cells | about 24,000 planned | 45,426 after synthesis (TABLE_ENTRIES 32) | P3 |
| Synthesized logic cells | at most 1.5 x planned (72,000 and 45,000) | 45,426 and about 40,900 | P3 |
| Static IR drop | 0.8% partition, 1.7% top | 0.70% rdc_chan (VSS; VDD 0.66%) (P8); rdc_top VDD 1.70% (1.7004%, a miss), VSS 20.99% on the rails along the partitions' south and north edges, which had no via stack (P9; grid fixed, not yet measured) | P8, P9 |
| DRC, LVS, antennas | clean | rdc_chan clean (DRC on the command's 36 drawn windows; LVS by metal trace; the kit has no antenna rules) (P6); rdc_top LVS by metal trace clean and DRC clean on the command's 320 sampled windows (P15; its first DRC run to the end); P9's DRC did not finish | P6, P9, P15 |
| Scan shift, final netlist | every chain | rdc_top: 9 chains pass (P9's netlists, zero delay) | P9 |
| Waiter cap ECO | <= 200 cells, equivalent to patched RTL | not done; revision A's netlist has nets at the cap's three insertion points in the match unit (probe) | P14 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking benches of both levels, the behavioural memory models and the scan shift simulation |
| `model/` | Python reference model and the two Murphi protocol models |
| `formal/` | proof that the four-lookup match unit equals four single lookups in order |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, macro and pin placement, taps, power grid, placement, scan, clock tree, routing, fill and GDS scripts |
| `checks/` | four-state simulation of both levels and self-tests of the floorplan check |
| `timing/` | flat timing of the top with its partitions, clock skew and insertion delay |
| `eco/` | revision B (waiter cap) patches |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |
| `views/` | the signed-off partition's hand-off views (abstract and Liberty), generated and committed |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys with Z3, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the four-state simulation, the flow of `rdc_chan` through placement, the floorplan check, and `signoff run --early` on both levels |
| `make formal` | the match unit proof |
| `make model` | the Murphi protocol models (outside CI) |
| `make chan-place`, `make top-place` | the flow of one level through placement |
| `make chan-gds`, `make top-gds` | the flow of one level through routing, fill and GDS |
| `make signoff` | every level through the flow to GDS, the floorplan checks of the routed levels, `make chan-views-check`, the whole sign-off run of each level, then `make own-checks` |
| `make chan-views-check` | the partition views written from its last stage against the delivered ones in `views/` |
| `make -j 2 chan-gds top-gds CHAN_VIEW_SOURCE=delivered` | both levels side by side on a clean machine, the top against the delivered partition views |
| `make timing-clock-route` | the top's register clock arrivals on the tree stage's estimate against a global route of the tree database (a measurement) |
| `make own-checks` | four-state simulation, floorplan check self-tests, flat timing and skew (`make timing`), scan shift of the final netlists (`make scan`) |

Results go to `build/`, which is not committed. Each flow stage reruns when the
content of its inputs changes. `NUM_THREADS` (default 4) is pinned so that runs
repeat.
