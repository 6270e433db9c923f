========================================================================
P15: both levels again from an empty build folder; the top's clock wires
========================================================================

Run P15 starts, like run P14, from an empty build folder: the machine was
new and none of run P14's databases was at hand. Both levels ran from the
committed files of commit 4065e4e (the flow of run P14's second global
route), side by side:

- partition: ``make chan-gds NUM_THREADS=5``;
- top: ``make top-detail_route CHAN_VIEW_SOURCE=delivered
  NUM_THREADS=10``, against the partition's delivered views
  (``views/rdc_chan``, written from run P14's signed-off partition).

Figures are the flow's own reports unless a line names a sign-off run.

Top up to the global route
==========================

Every figure up to the end of the global route equals run P14's second
start, so the stages repeat exactly at a changed thread count:

=====================================  ==============  ==============
Figure                                 Run P14         Run P15
=====================================  ==============  ==============
Tree stage, setup and hold             +1.1, +6.6 ps   +1.1, +6.6 ps
Tree stage, design area                81,728 um2      81,728 um2
Global route, setup after repair       -28.9 ps        -28.9 ps
Hold, placement estimate, before and   -36.8, -25.8    -36.8, -25.8
after its repair (30 buffers)          ps              ps
Hold on the route's parasitics         -124.6 ps       -124.6 ps
(test ports free)
Design area after the stage            83,462 um2      83,462 um2
=====================================  ==============  ==============

Times: tree stage 15:39 to 16:02, global route 16:02 to 17:21 (1 h 19 min
on ten threads; run P14's second start took 1 h 43 min on twelve beside
the partition's runs).

The top's clock on routed wires
===============================

Run P14's record traced the global route's hold misses to the tree's
branches coming apart on routed clock wires. ``make timing-clock-route``
(``timing/clock_route.tcl``, new in this run) measures that on the tree
database: each register's clock arrival at the fast corner alone, first on
placement estimates with clock wires at M5's resistance (as the tree stage
builds and evens the tree), then on the parasitics of a global route made
with the global-route stage's layers. Route minus estimate, by band of the
floorplan (run P15's tree database)::

    band        registers     p1  median    p99     max   (ps)
    all              8383    4.8    44.1  149.0   172.3
    south strip      4419   27.6    47.2   75.9    81.2
    SRAM row         1139   26.2    67.6  152.0   152.7
    gap under the     900   26.6    40.4  172.2   172.3
      partitions
    north strip      1921    3.7    33.8   39.8    49.0

So the route adds 144 ps of spread (p1 to p99) to the tree at the fast
corner, and the registers that come latest sit between the staging SRAMs
(the SRAM row, y 60.5 to 107.3 um) and in the 5 um gap between the SRAMs'
tops and the partitions (y 107.3 to 112.3 um). Those are the crossbar's
held beats (``u_xbar/g_port[p].hold_*``) and the return engines' records.
One such register, ``u_xbar/g_port[1].hold_tag[17]`` (traced with
``report_checks -format full_clock_expanded`` on both parasitics, in a
scratch session):

- The net from ``clkbuf_2_1_0_clk_tap_south_net`` (at 191.5, 39.4 um)
  reaches the port's clock gate at (301.9, 81.0 um), beyond the SRAM of
  ``u_return1``'s second bank: 71 fF and 69 ps of wire on the estimate,
  80 fF, 116 ps and a 348 ps slew on the route.
- The gate's branch net ``clknet_1_1__leaf`` (driver at 304.9, 102.1 um;
  eight leaf buffers at x 284 to 349 um, y 77 to 109 um, between the SRAMs
  and in the gap): 26 fF and 6.6 ps on the estimate, 60 fF, 103 ps and a
  309 ps slew on the route, whose guides hold 296 um of wire (207 um on
  M5, 76 um on M4) for a net whose pins span 97 um. The SRAMs block M1 to
  M4 and the partitions M1 to M6, so the route goes round them.
- In all, the register's clock arrives 561 ps after the edge on the
  route and 367 ps on the estimate; the launching register of the worst
  path (``u_return3/record_tag[57]`` in the south strip) moves far less,
  so the hold check goes from +14.0 ps on the estimate to -135.1 ps on
  the first route.

Two scratch trials of the clock nets' layers on the same database (one
global route each, four threads): ``set_routing_layers -clock M6-M7``
stopped the router (GRT-0228, an edge usage over its limit), and
``-clock M5-M7`` gave a larger spread (route minus estimate p99 174.9 ps,
maximum 189.7 ps). Neither is taken into the flow.

Top: detailed route
===================

The detailed route ran from 17:21 to 19:36 (2 h 15 min on ten threads,
peak 28.4 GB) and ended with no violation::

    pass 0: 34,817 (33 min)      pass 5:     27 (3 min)
    pass 1:  8,259 (41 min)      pass 6:     12 (2 min)
    pass 2:  7,690 (23 min)      pass 7:     12 (1 min)
    pass 3:    734 (15 min)      pass 8:      0 (5 min)
    pass 4:    124 (8 min)

It is the top's first routed database since run P9's, and the first with
timing repair after its tree. The stage's own report, on parasitics that
it extracts with the platform's rules (functional constraints, both
corners in one session): setup +82.2 ps, hold -50.9 ps (TNS -1,747.1 ps,
worst from ``sch_ready[7]`` into ``u_sched_out/g_queue[7].second_full``,
captured at 434.5 ps), no pin over the slew, capacitance or fanout limits
in its list, design area 83,462 um2 (54%). These are the flow's figures,
not sign-off's.

Partition
=========

``make chan-gds NUM_THREADS=5`` from 15:28 to 19:34 beside the top: the
same figures as run P14 at every stage that its record lists (ECO:
-7.3 ps and +2.8 ps extracted before it, 511 ties split, 19 ports
buffered; 867 instances added, moved or changed).

Top: supply pins of the port buffers; the top's ECO stage
=========================================================

The floorplan check on the routed database (``make top-final_check``)
failed one item: 74 supply pins off their net, the VDD and VSS pins of
the 37 port buffers that the global route inserts. That stage marks them
dont_touch so that its repairs keep them, and ``global_connect`` (in the
detailed route's fill step) leaves dont_touch instances as they are; a
scratch session on the routed database confirmed it (37 of 37 port
buffers dont_touch, 74 pins off; after lifting the mark and
``global_connect``, none).

The top now has a stage after its detailed route, as the partition has:
``flow/rdc_top/eco.tcl`` lifts the mark, connects the supplies, sets the
mark again, stops if any supply pin is still on no net, and writes the
final views (database, DEF, netlist and SPEF, extracted as the detailed
route extracts). ``rdc_top.last`` is now ``eco``, so the final check, the
GDS, the sign-off configuration (``build/rdc_top/eco.odb``) and the own
timing and scan scripts take its results. On run P15 (19:44 to 19:48):
74 pins off before, none after; timing as before it (setup +82.2 ps, hold
-50.9 ps, functional, the flow's extraction). The floorplan check then
passes every item (utilization 54.0%, SLVT 2.1% of 83,384 cells, channels
11.66 um, nine scan chains of 1,035 and 83 flops with none off a chain).
The top's hold repair on the routed database is not yet part of the
stage.

Sign-off of run P15
===================

Partition: ``signoff run signoff/rdc_chan.toml -j 4`` (19:39 to 20:02)
says **SIGNOFF PASS**, 28 checks passed, with the same figures as runs P8
and P14 (setup +19.534 ps, hold +6.724 ps; the record check agrees on
all 15 figures).

Top: ``signoff run signoff/rdc_top.toml --only`` every check but DRC
(``-j 8``, folder ``rdc_top.a``) and ``--only drc`` beside it (``-j 4``,
folder ``rdc_top.drc``), from 19:54, on the ECO stage's database and the
GDS streamed from it::

    PASS  lock, coverage, size, design, structure, bench (16 of 16),
          crossings, mutants
    N/A   rebuilt, frozen; antenna (the kit has no antenna rules)
    OPEN  equiv   3 of 8,371 registers' next states and 2 of 3,216 macro
                  inputs differ from the synthesized netlist:
                  u_sched_out.g_queue[14].second_q[42],
                  u_sched_out.sch_data[686], u_sched_out.sch_data[734],
                  u_return3.g_bank[0/1].u_ram.u_macro/wd_in[225]
    OPEN  rtl     the same 3 registers and 2 macro inputs against the RTL
    FAIL  gatesim 13 of 24: on the final netlist 11 of the 12 benches
                  fail from every start (apb_core_reset passes; for
                  example test=workload: port 0, tag 43, one data bit
                  wrong at cycle 144); on the synthesized netlist all 12
                  pass

    FAIL  power   the workload fails on the final netlist (gatesim)
    OPEN  ir      the same: no drop figure
    PASS  placement (4 of 4), grid (7 of 7: the ECO stage's supply
          connection holds), lvs (7 of 7, by metal trace), macros (11 of
          11), parasitics, corners
    OPEN  slack   35 of 42: setup -250.4 ps at SS (u_return2/stage3_sector
                  into u_return3/g_entry[8].staged[1]; 1,293 of 20,034
                  endpoints); hold -167.0 ps at FF, -150.3 ps at TT,
                  -123.4 ps at SS (u_return1/record_tag[77] into
                  u_xbar/g_port[1].hold_tag[37]; 477 endpoints at FF),
                  the same in shift mode
    PASS  exceptions (3 of 3), constrained (19 of 19), sdc (23 of 23)
    OPEN  clocks  11 of 16: port-register skew 101.8 ps at SS (315 of
                  4,050 port registers over 62.5 ps), 108.9 ps at TT,
                  117.2 ps at FF; clock slew 150.8 ps at TT (167 pins over
                  60 ps)
    PASS  routing (5 of 5), goals (5 of 5); N/A faults (none listed)
    OPEN  electrical  0 of 13: 1,787 pins over the 320 ps slew limit at SS
                  (worst 871 ps at u_return2/record_sector/D), 749 at TT,
                  619 at FF; 5 pins over the capacitance limit (worst
                  60.3 fF against 46.08)

The first run's verdict: SIGNOFF FAIL, 19 passed; failed gatesim and
power; open equiv, rtl, ir, slack, clocks and electrical. The DRC run
beside it (19:54 to 21:25) passes the deck on its 320 sampled windows of
the die's 1,596 (132,999 markers lie in 17 rules that stock blocks break
too, which the command does not judge); its only failure is the stale
pending row, which is removed. This is the top's first DRC run to its
end. With ``levels`` in a third folder, every check of the top has run on
run P15's layout, in three runs rather than one.

Run P9's 32 partition scan inputs no longer differ: the scan stage's AND
gates in front of them (run P11) hold. The partition check ``levels``
(``--only levels``, folder ``rdc_top.levels``) passes: the partition's
own run of this session judged the GDS that the top merges.

The worst hold path is the one that run P14's global route showed, and
the route moves its capture clock as the measurement above found. Setup
reads 332 ps worse at sign-off than on the flow's own extraction
(+82.2 ps), and the flow listed no slew miss where sign-off lists 1,787:
the flow's extraction after the detailed route takes the vias as ideal
(the platform's via resistances are set only in the partition's ECO
script), which is the first thing to compare on the next routed top.

The final netlist is functionally wrong
=======================================

The five points are the chains' old tails. The scan stage's chain
listing ends chain 7 at ``u_return3/beat_data[225]``, chain 2 at
``u_sched_out/g_queue[14].second_q[42]`` and chain 4 at
``u_sched_out/sch_data[734]``; after the tree stage's ordering by clock
arrival, chain 7 ends at ``u_return0/beat_data[9]``. Traced in the
databases (a scratch odb session): on the placed database the net into
``u_return3``'s SRAM data input 225 runs from ``beat_data[225]``'s output
through the buffer ``wire23997`` (a repair buffer that also led on to the
chain's tail); on the tree database ``wire23997``'s input hangs on a
chain of rebuffers from ``u_return0/beat_data[9]``'s output. The
ordering rewired each chain's tail by the first load on the path from the
last flop to the tail, and where that load was a buffer shared with
functional logic, it moved the buffer with its functional loads onto the
new last flop. The flow is fixed in ``flow/rdc_top/cts.tcl``: the tail is
rewired at its own pin (the scan output port, the partition's scan input
or the scan stage's gate). Run P14's global-route database carried the
same fault. Run P15's routed top is therefore not a candidate for
sign-off; the top must be routed again from its tree stage.

The flat timing and the top's skew script stopped on the same database:
the 32 scan gates in front of the partitions were ``AND2x2_ASAP7_75t_R``,
whose Liberty (the RVT ``SIMPLE`` group) neither the flow's stages nor the
own timing read, so the flow left the shift paths through them untimed.
The scan stage now uses ``AND2x2_ASAP7_75t_L``.

The fix, checked on a tree stage built again
============================================

Both fixes (the chain's tail at its own pin; the LVT scan gate) were run
from the scan stage to the tree stage in a second build folder
(``make top-cts BUILD_DIR=<second folder> CHAN_VIEW_SOURCE=delivered``,
20:15 to 20:50). The tree stage's figures: setup -1.6 ps and hold +6.6 ps
on its estimates, design area 81,728 um2; 493 chain link buffers removed.
Sign-off's equivalence check (``signoff run --only equiv`` with a scratch
copy of the top's configuration that names this tree database, its nets
renamed apart from its instances as the detailed route does) passes 6 of
6 items, where run P15's routed database failed 2 (3 registers and 2
macro inputs). The global route of this second build (run P16) started
at 20:59 and will not reach its detailed route before the end of this
session.

Own checks on run P15's final files
===================================

``make -k timing scan NUM_THREADS=2`` (20:10 to 21:04):

- Partition scan shift (Verilator, zero delay): eight chains of 640 and
  641 flops, 0 errors (SCAN PASS).
- Partition skew script, slow corner: FAIL, registers 287.8 to 365.7 ps
  (spread 77.9 ps against 62.5) and the register files' clock pins 256.9
  to 381.0 ps, up to 66.7 ps from the register mean (limit 30 ps).
  Sign-off's port-register skew, which counts only the port registers, is
  51.4 ps on the same partition. At the typical and fast corners the
  register spread is within the limit (50.8 and 46.0 ps) and the runs fail
  on the register files' clock pins alone. This miss was not listed
  before.
- Flat timing (four runs), the top's and the flat skew runs and the top's
  scan shift: stopped, each on the 32 ``AND2x2_ASAP7_75t_R`` scan gates,
  for which they read no timing view or model (see above).

Trial: hold repair on the routed top with sign-off's parasitics
===============================================================

A scratch session (outside the flow) read run P15's routed database with
the parasitics that the sign-off run extracted (one SPEF per corner, read
with ``read_spef -corner``). It reads setup -250.4 ps and hold -167.0 ps,
sign-off's own figures to the tenth of a picosecond, so sign-off's
extraction (via resistances set on the cut layers) is what the flow's
reports lack. ``repair_timing -hold -hold_margin 10 -setup_margin 0``
then found 954 endpoints and took hold to +10.0 ps (TNS 0) in two
minutes, with setup unchanged at -250.4 ps. The repair reported 132
hold buffers while the database gained 945 instances; the difference was
not traced. The repair is therefore cheap on the routed
database; the cost of a top ECO is its reroute. Nothing of this is in the
flow yet: the top's ECO stage is the place for it, with the extraction
that sign-off uses.
