=====================================================================
P9 and P10: the top's first detailed route; the tree stage's repairs
=====================================================================

Run P9 carries run P8's top from its clock-tree database through global
and detailed routing to GDS and a sign-off run, as the first full pass of
the top, however dirty. It is ``make top-detail_route
CHAN_VIEW_SOURCE=final NUM_THREADS=8`` in a second checkout of commit
86713c1 with its own build folder, so that every stage before the global
route matched P8's (P6's partition views) and was not run again. Run P10
is ``make top-detail_route NUM_THREADS=6`` from commit dd238f6 in the
main build: the top rebuilt from global placement against the views of
the signed-off partition ECO database, with the tree stage's repairs
below. Figures from the flow are the flow's own reports with estimated or
global-route parasitics; figures from sign-off name the run.

Global route of the top (P9)
============================

Changes (``flow/rdc_top/global_route.tcl``, settings in ``flow/flow.mk``):

- The functional constraints hold ``scan_en`` at 0, so no stage before
  the global route buffered it, and P8's first route met it as one net of
  8,540 pins (``GRT-0281``). The stage now frees the test ports and runs
  ``repair_design`` on placement parasitics before the first route: 446
  buffers in 15 nets, and the enable's root net has 16 pins.
- Layer adjustments of 0.15 on M3 to M7 (0.25 before; M2 stays 0.5). The
  top's cells fill 53% of the free area and P8's trial overflow lay on the
  horizontal layers of the south strip.
- 30 overflow passes at most, and the overflow left after them goes to the
  detailed router (``-allow_congestion``) rather than stopping the stage.
- Timing repair at this stage is left to an ECO on extracted parasitics
  (``ROUTE_REPAIR_TIMING = 0``): P8's setup repair after the tree took
  2 h 10 min. Slew, capacitance and fanout are still repaired.

Result::

    Final congestion report (first route, 44 min 45 s)
    M5  1 overflow    M6  69 overflow (4 max H)    Total 70
    Total wirelength: 1,875,382 um, 78,370 nets
    repair_design after it: 1,707 buffers in 1,086 nets, 79 resized
    Design area 83068 um^2 54% utilization.

Against P8's one-pass trial (5,151, M6 2,770, M4 1,416, M2 640), the
overflow fell to 70. The stage's setup figure (-2,529 ps) is not a
functional figure: with the test ports freed for the enable's buffer tree,
the scan enable's paths are timed as functional paths at 1.25 ns. The
detailed route stage reads the constraints again with the ports held.

Detailed route (P9)
===================

``flow/detail_route.tcl`` on 8 threads, up to 64 passes. Violations after
each pass, as the router reported them::

    pass 0: 40,463 (58 min; M2 eolKeepOut 11,106, M2 shorts 2,305, M3 metal spacing 2,647)
    pass 1: 11,405 (1 h 24 min)
    pass 2:  9,992 (54 min; M2 eolKeepOut 3,282, M3 metal spacing 1,146, M2 shorts 578)
    pass 3:    964 (35 min)
    pass 4:    258 (14 min)
    pass 5:    112 (4 min)
    pass 6:     90 (4 min)
    pass 7:      4 (20 min)
    pass 8:      4 (2 min)
    pass 9:      0 (7 min)

The route ended with no violations after 4 h 48 min (peak 28.4 GB), and
the stage wrote the routed, filled database (``final.odb``), its netlist
and its parasitics. The partition's route (run P5) took six passes, from
22,576. The top's first three passes fell slowly, most violations on M2
and M3 where its logic clusters sit: the lighter adjustments (0.15 on M3 to
M7) removed the global route's overflow but left the detailed router more
local crowding than the partition's 0.25, at a cost of about three hours.
P10's global route should be judged at both settings before its detailed
route. P9's GDS, final check and sign-off run were started after the route
and had not ended at landing.

Sign-off run of P9 (partial)
============================

``make top-gds top-final_check CHAN_VIEW_SOURCE=final`` wrote the GDS in
two minutes; the own final check passed every item (utilization 53.7%,
SLVT 2.3% of 75,341 cells, channels 11.66 um, 9 chains of 1,035 x 8 and 83
flops with none off a chain). ``signoff run signoff/rdc_top.toml -j 12`` in
the second checkout then started; the items that had ended when it was last
read, before landing (the rest, with grid, routing, IR, DRC, LVS, slack,
clocks and electrical, was still running)::

    PASS  lock, size, coverage, design, bench, mutants
    FAIL  gatesim 24/25, placement 4/5, antenna 0/1: only their pending rows, with nothing under them
    OPEN  structure: apb_paddr[0] and [1] unread and not listed under [[allow]]
    OPEN  equiv, rtl: 32 of 3,216 macro inputs differ from the synthesised netlist and the RTL
          (u_chan3/scan_in[*] and others: the chains are stitched at layout)
    OPEN  crossings: 1,323 crossings with no [[crossing]] entry (first: the reset
          synchronizers' first stages and the APB acknowledge synchronizer)

These are P9's figures, on a top built against P6's partition views; the
configuration items (scan inputs of the partitions under ``[[inserted]]``,
the unread address bits, the crossing entries) carry over to P10.

Tree stage repairs (P10)
========================

Diagnosis on P8's tree (``cts_tree.odb``, slow corner, placement
parasitics, clock wires at M5's resistance):

- The tree builder gives the ungated registers a tree of their own
  (``clk_regs``) behind 18 ``BUFx16f`` delay buffers (``delaybuf_166`` to
  ``183``, about 21 ps each) that match it to the gated branches, whose
  gates sit at the end of a first tree and drive second trees of their
  own. Registers sit 15 to 31 buffers below the clock port, at a mean of
  812 ps.
- The shared balancing (``flow/balance.tcl``) moves a late entry up to the
  net nearest its aim, and that net may be the output of a delay buffer
  that it gave an early entry: one ``BUFx2`` (``clock_delay26844``) came to
  drive 13 leaf and tree buffers, and its chain took 290 ps where three
  buffers take about 55. The leaves below it (``clknet_leaf_23`` to ``34``
  of ``clk_regs``) were clocked at up to 935 ps, 120 ps after the mean;
  P8's worst setup path starts at one of them (``u_xbar`` holder, clocked
  at 902.4 ps) and ends at ``u_chan0/ret_read_entry[1]``.
- The chains, stitched by location before the tree exists, cross its
  branches (619 shift links capturing over 30 ps late, run P8).

``flow/rdc_top/cts.tcl`` runs the shared stage and, just before the tree's
database is written:

1. gives each delay buffer one load and moves the others to the net above
   it (42 loads on P8's tree),
2. evens the arrivals again, three rounds, now that the SRAMs and the
   partitions are joined, and then step 1 again,
3. removes delay buffers left driving nothing,
4. puts each chain's top flops in order of falling clock arrival: flops are
   grouped by the clock net at their pin, the groups are cut into bands of
   10 ps from the chain's latest group down, and the bands are walked in
   order, each band's groups and each group's flops in nearest-neighbour
   order. A link's capture is then at most one band later than its launch;
   the last top flop of a chain, the earliest, feeds the first partition,
   whose flops are clocked at about the mean, and that one link a chain is
   left to hold repair. The new order is written to ``cts.odb.chains``,
   which the scan simulation now reads for the top.

Tried on P8's tree database (the procedures sourced into a session of
their own; ``timing/chain_skew.tcl`` on the result)::

    loads moved off shared delay buffers: 42 (then 2)
    balance, three rounds: clk mean 808.4 -> 815.3 ps, 42 moves up, 30 delays
    latest register: 935.7 -> 866.7 ps
    chain 0: clocks 779.4 to 843.0 ps; 1034 links, 0 with the capture over 30 ps later, worst 5.7 ps
    chain 2: clocks 769.5 to 899.5 ps; 1034 links, 0 with the capture over 30 ps later, worst 10.7 ps
    (chains 1 and 3 to 8: 0 links over 30 ps, worst 0.8 to 9.5 ps)

The shift links capturing over 30 ps late fell from 619 to 0.

In P10's own tree stage::

    partition pins delayed: u_chan0 10, u_chan1 14, u_chan2 14, u_chan3 12 buffers
    loads moved off shared delay buffers: 39 (then 4); 25 idle delay buffers removed
    chains 0 to 8: 1 link capturing over 10 ps late in all (chain 1)
    setup skew report: latest register 880.8 ps (P8: 922.5 ps)

Setup repair after P10's tree started from -281.8 ps (1,167 endpoints;
P8: -331.4 ps), again at ``u_chan0/ret_read_entry[1]``, and ended at
-97.5 ps (171 endpoints; 209 buffers, 1,563 cells resized, 1,283 of them by
threshold). Hold repair found 5,521 endpoints, inserted 18,119 buffers
(P8: 7,284 endpoints, 20,463 buffers) and stopped at its limit
(``RSZ-0064``). The stage took 2 h 12 min: 27 min to the tree's database,
1 h 44 min of setup and hold repair. The stage's final report, with placement
parasitics::

    worst slack max -94.2    worst slack min -68.6
    tns max -1086.8          tns min -72.1
    Design area 82653 um^2 53% utilization.

The worst hold path is functional and inside the return engine
(``u_return0/g_entry[9].lower_bank`` to ``u_return0/stage1_sector``,
fast corner): launch clock at 424.1 ps, capture clock at 586.5 ps. The
registers' clock arrivals on the tree's database, each corner loaded alone
(placement parasitics, clock wires at M5's resistance)::

    slow: 409.2 to 884.7 ps, mean 815.8
    fast: 248.8 to 585.9 ps, mean 500.8
    fast / slow per register: 0.58 to 0.67

The evening is done at the slow corner, and the branches do not scale
alike: those that end in the balancing's ``BUFx2`` delay buffers come
earliest at the fast corner (a leaf at 577 ps slow is at 363 ps fast),
while wire-heavy leaves come latest (880 ps slow, 584 ps fast). At an
insertion delay of about 815 ps, a spread of 0.09 in the ratio is about
70 ps. The scan order removed the shift links' share of the hold buffers,
but the functional paths between such branches remain. A shorter tree with
branches of one make-up (the plan's trunk), and evening at both corners,
are the next steps.

Global route of P10
===================

The same global-route stage as P9's on P10's tree: the scan enable's
repair before the first route inserted 637 buffers in 81 nets, and the
first route ended with no overflow on any layer in 20 min 20 s::

    Final congestion report: Total overflow 0 (M2 to M7)
    repair_design after it: 1,206 buffers in 796 nets
    Design area 83121 um^2 54% utilization.

The congestion map (``make top-congestion``, guides over 5.4 um tiles;
``img/rdc_top_congestion.png``) shows the channel between partitions 1
and 2 and the logic clusters of the south strip as the busiest places
(worst tile at 1.14 of the script's own capacity estimate, 23 tiles over
1.0); the router's own count is 0. The detailed route of P10 was started
by make and stopped by hand within minutes, since P9's detailed route held
26 GB of the machine's 47 and two would not fit; P10's global-route
database waits for it. The placement picture in the README is P10's.

Trial T7: clock gates cloned by location
========================================

A scratch session on P10's placed database (not part of the flow; the
script was not committed) split each of the top's 44 clock gates that drive
more than 24 registers into clones of at most 24 registers each, by
recursive bisection of their locations, each clone at its group's centre
(276 clones), and built the tree with the stage's settings, without any
evening. Register clock arrivals, each corner loaded alone, against P10's
tree after its evening::

                 slow p1 / mean / p99 (ps)   fast p1 / mean / p99 (ps)   fast/slow p1..p99
    T7 (raw)     574 / 685 / 756             355 / 419 / 484             0.593..0.647
    P10          725 / 816 / 862             453 / 501 / 545             0.600..0.649

Cloning cut the mean insertion by 131 ps at the slow corner but left the
spread of the fast-to-slow ratio as it was: the tree builder still puts the
gates on a tree of their own (448 sinks, 482 um of wire to a sink on
average) and matches the ungated registers to it with a chain of delay
buffers, so wire-heavy and cell-heavy branches remain. The trial does not
decide the tree; it is listed for the next one.

Open
====

- The worst setup path joins three units with about 870 ps of logic and
  wire: a crossbar holder register, the return engine's entry selection in
  ``u_return0`` and the partition's ``ret_read_entry`` input. In the RTL,
  ``rdc_return`` drives ``ret_read_entry`` combinationally
  (``choose_staged ? pick : beat_entry``) and ``rdc_retire`` registers it
  on arrival (``read_entry``), so the whole selection sits in one cycle
  at the top. Setup repair spends hours on it. A register stage in the
  return engine, with the partition's read a cycle later, would fit the
  return latency (7 cycles measured against 8 allowed, run B1), but it is
  an RTL change after the freeze and needs its own report line and the
  benches again.
- The partition clock pins' delay chains are fed by long wires from the
  root (61 ps and 54 ps on the first and last buffer of ``u_chan0``'s
  chain).
- The top's insertion delay (about 815 ps) comes from the cascade of gated
  trees; the plan's balanced trunk from the middle of the south edge is
  not built.
