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

![rdc_top routed](runs/img/rdc_top_p25_routed.png)

The picture shows `rdc_top` as routed and filled in run P25, the RTL on main
(made by `flow/picture.py` from the ECO stage's database; other cells and fill grey,
flops green, SLVT cells red): the four partitions in one row with their
channels free of cells, the staging SRAM pairs in the south strip with their pin-escape
channels free, the return engines below them, the crossbar where their beats
meet, and each client port's output registers along the north edge above its
partition.

## Status

The design is **not signed off**. Every open item stands in
`signoff/pending` with its figure and cause, and each run that decided
something has a record in `runs/` (index: `runs/runs.rst`).

**rdc_chan, revision A: signed off.** Its whole sign-off run says SIGNOFF
PASS (28 checks): setup +19.53 ps and hold +6.72 ps at the slow corner,
every pin within the slew and capacitance limits, routing, DRC and LVS
clean; the committed flow gives these figures from an empty build folder
(runs P17 and P26). Two of the project's own checks fail on it: the routed
utilization (61.0% against the floorplan check's 60%) and the skew script
(77.9 ps across all registers against 62.5 ps).

**rdc_top: not signed off, and the flow of the current commit gives it no
finished layout.** Its last finished layout is run P25b: the RTL of commit
34f3552, laid out by the flow of commit 82a1806 from run P23's tree stage,
with the ECO stage of commit 8db7671 and run P26's partition. That ECO
stage (`flow/rdc_top/eco.tcl` at 8db7671) extracted the routed top with
via resistance and mended supplies and net names, with no repair; it runs
at that commit only, since the stage of the current commit also repairs.
Run P25's sign-off of that layout (excerpt in
`runs/p25_rdc_top_signoff.txt`; lvs and drc from run P25b) reads setup
-302.3 ps at SS, hold -46.2 ps at FF, port-register skew 94.9 ps, clock
slew 131.0 ps, worst pin slew 1.345 ns (1,694 pins over), a static drop of
4.88% on VDD and a failing routing check; run P25b's sign-off was cut off
during its routing check, so `runs/signoff.csv` has no row for the top.

The top's flow of the current commit, from the tree stage on:

- The global route stage routes once, repairs slew and capacitance on
  that route, repairs setup (test ports held), then runs one hold round
  (test ports free, delay cells allowed) and one slew round (margins 15%
  and 10%). Each repair reads the route's parasitics as SPEF over
  placement estimates, inside an incremental route of its own, whose end
  is resistance-aware.
- The detailed route, then the ECO stage: extraction with the platform's
  via resistances (as sign-off reads the wires) in a session of its own,
  slew, setup and hold repair on it, an incremental route of the changed
  nets, a detailed route, fill, supplies and net names.

Run P31 laid the top out with it (the flow of commit 4ea831d; later commits
change only comments, records and documents there) from an empty build
folder and got as far as the detailed route: the global route stage finished (1 h 43 min) with
setup -2,286.9 ps and hold -155.6 ps (test ports free), 869 slew and 70
capacitance misses, and 91 congested cells south of the third partition;
its hold round (6,142 delay cells) left the route congested, and its slew
round left more misses (869 and 70) than it found (812 and 52). The detailed route had
33,778 violations after its first pass and did not finish within the
session (17,618 at 70% of its first optimization pass), so the ECO stage,
the GDS and sign-off did not run on it. The grid's mend of the VDD drop (M8 and M9 straps, M7 pairs on
each partition's centre line) has not been read by sign-off's ir check on a
layout.

The top's clock tree is built and evened on placement estimates with its
wires on M5, while the router gives the leaf nets the signal layers and
takes the nets between the staging SRAMs and under the partitions round
the SRAMs; on the first route the crossbar's registers are clocked late
enough to give 1,168 functional hold misses (run P31). The port
registers' skew on routed wires has no repair yet.

Revision B (the waiter cap) exists as an RTL patch with its own bench and
proof (run T1). Its ECO as gates on revision A is rehearsed on the synthesized
netlists (`make eco-b-rehearsal`, run E2). An equivalence proof finds it equal
to revision B's netlist on all 6,635 registers, macro inputs and outputs, but
it adds 2,448 cells against the 200 added or moved cells that the specification
allows, so the rehearsal fails. Synthesis merged the match loop's terms into
their loads, and the patch copies revision B's cells net by net. Revision B's
sign-off configuration holds the ECO to revision A's routed pins, pin order,
outline, placement and clock tree and to the 200-cell limit, with the four cap
registers of the rehearsal's patch as its only exceptions. Revision B has no
routed ECO yet, so neither that check nor its sign-off has run, and it has no
views.

The RTL is frozen at commit 7ef76c0 (see the specification's RTL freeze
section). Six changes since then are listed there with their reasons: three
in the top's return engines and crossbar for run P18, two in the APB
crossing for run B3 (its running-state synchronizers have no clear, and the
answer and the held transfer change only with their toggles), and the return
engines' grant register for run P23 (benches: run B5).

## Targets and results

The table below holds the requirements' targets against the figures measured
so far, each with the run that gave it (records in `runs/`). Figures after
placement use ideal clocks and no extracted parasitics, and timing through the
SRAMs rests on their typical-only Liberty, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C), rdc_chan | 1.25 ns, WNS >= 0 | WNS +19.53 ps at sign-off (SIGNOFF PASS) | P8, P14, P15, P17 |
| Core clock, slow corner, rdc_top | 1.25 ns, WNS >= 0 | WNS -302.3 ps at sign-off (73 endpoints; the detailed route's own extraction without via resistance read +107.0 ps) | P25 |
| Hold, rdc_top | >= 0 | -46.2 ps at sign-off (FF, 342 endpoints; TT -21.0 ps) | P25 |
| Hold, every corner, rdc_chan | >= 0 | +6.72 ps at sign-off (SS; FF +8.92, TT +13.07) | P8, P14, P15, P17 |
| Global-route overflow, rdc_chan | 0 | 0 | P5 |
| Global-route overflow, rdc_top | 0 | 0 in run P25's layout; the current flow's global route ends with 91 congested cells (overflow 1 or 2 each) | P25, P31 |
| Detailed-route violations, rdc_top | 0 | 0 in the flow's detailed route; sign-off's routing check open (P25: the ECO stage dropped the patches; P25b cut off during the check) | P25, P25b |
| Pin slew, rdc_top | <= 0.32 ns | 1.345 ns worst, 1,694 pins over at SS at sign-off | P25 |
| Clock skew at port registers, rdc_top | <= 62.5 ps | 94.9 ps at FF, 82.2 ps at SS at sign-off (11 of 4,050 port registers over) | P25 |
| Detailed-route violations, rdc_chan | 0 | 0 (ECO reroute) | P8 |
| Pin slew, rdc_chan | <= 0.32 ns | 0.2956 ns worst (SS) | P8 |
| Port buffers, rdc_chan | every port | every port buffered | P8 |
| Clock skew at port registers, rdc_chan | <= 62.5 ps | 51.4 ps (slow corner) | P8 |
| Lookups per cycle (workload) | >= 3.98 | 4.00 | B1, B5 |
| Bursts per cycle (workload) | >= 3.98 | 4.00 | B1, B5 |
| Return data (workload) | >= 102.0 GB/s | 102.4 GB/s | B1, B5 |
| Request latency, north pins to scheduler | <= 10 cycles | 9 | B1, B5 |
| Return latency, south pins to first waiter | <= 8 cycles | 7 | B1, B5 |
| Partition utilization | 52% | 52% at the floorplan, 61.0% routed (own check allows 60%: miss) | P6 |
| Top outline | about 2:1, long edges N/S | 568.1 x 278.6 um (2.04) | P3 |
| Channels between partitions | <= 12 um | 11.66 um | P3 |
| SLVT share per level | <= 28% | rdc_chan 1.9% routed (P6); rdc_top 0% placed (P3) | P6 |
| Partition cells | about 24,000 planned | 45,426 after synthesis (TABLE_ENTRIES 32) | P3 |
| Synthesized logic cells | at most 1.5 x planned (72,000 and 45,000) | 45,426 and about 40,900 | P3 |
| Static IR drop | 0.8% partition, 1.7% top | rdc_chan 0.70% (VSS; VDD 0.66%) (P8); rdc_top VDD 4.88%, VSS 4.74% at sign-off, on the partitions' centre lines, with run P25's grid; the current grid has not been read by sign-off (P25) | P8, P25 |
| DRC, LVS, antennas | clean | rdc_top DRC clean on the command's 320 sampled windows and LVS clean (P25b); rdc_chan clean (DRC on the command's 36 drawn windows; LVS by metal trace; the kit has no antenna rules) (P6) | P25b, P6 |
| Scan shift, final netlist | every chain | rdc_top: 9 chains pass (P9's netlists, zero delay) | P9 |
| Waiter cap ECO | <= 200 cells added or moved; floorplan, pins and clock tree frozen; equivalent to patched RTL | not met: the gate ECO rehearsed on the synthesized netlists is proved equal to revision B's netlist (6,635 points) but adds 2,448 cells; no routed ECO, so the frozen check and revision B's sign-off have not run | E1, E2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking benches of both levels, the behavioural memory models and the scan shift simulation |
| `model/` | Python reference model and the two Murphi protocol models |
| `formal/` | proof that the four-lookup match unit equals four single lookups in order, and the return engine's one-hot pick proof |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, macro and pin placement, taps, power grid, placement, scan, clock tree, routing, fill and GDS scripts |
| `checks/` | four-state simulation of both levels and self-tests of the floorplan check |
| `timing/` | flat timing of the top with its partitions, clock skew and insertion delay |
| `eco/` | revision B (waiter cap): patches of the RTL, bench and proof, and the gate ECO with its rehearsal on the synthesized netlists |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the four-state simulation, the flow of `rdc_chan` through placement, the floorplan check, `signoff run --early` on both levels, and the top's synchronizer flops after the scan-flop swap (none may be a scan flop or on a chain) |
| `make formal` | the match unit proof |
| `make formal-pick` | the return engine's one-hot pick against the priority chain it replaced (both read from the history) |
| `make model` | the Murphi protocol models (outside CI) |
| `make chan-place`, `make top-place` | the flow of one level through placement |
| `make chan-gds`, `make top-gds` | the flow of one level through routing, fill and GDS |
| `make signoff` | every level through the flow to GDS, the floorplan checks of the routed levels, `make chan-views-check`, the whole sign-off run of each level (also of a level whose layout stopped, whose sign-off then reports what is missing), then `make own-checks` |
| `make chan-views-check` | the partition views written from its last stage against the delivered ones in `views/` |
| `make -j 2 chan-gds top-gds CHAN_VIEW_SOURCE=delivered` | both levels side by side on a clean machine, the top against the delivered partition views |
| `make timing-clock-route` | the top's register clock arrivals on the tree stage's estimate against a global route of the tree database (a measurement) |
| `make eco-b-rehearsal` | revision B synthesized, its cap added as gates to revision A's synthesized netlist, every register, macro input and output compared with revision B over random cycles and by proof, and the patch's size held to 200 cells |
| `make own-checks` | four-state simulation, floorplan check self-tests, flat timing and skew (`make timing`), scan shift of the final netlists (`make scan`) |

Results go to `build/`, which is not committed. Each flow stage reruns when the
content of its inputs changes. `NUM_THREADS` (default 4) is pinned so that runs
repeat.
