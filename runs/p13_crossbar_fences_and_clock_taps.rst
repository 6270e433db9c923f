=====================================================================
P11's global route; P12 and P13: crossbar fences, grid, clock taps
=====================================================================

This record covers the end of run P11 (its global route), the placement
of the crossbar's output slices (run P12, then run P13), the top grid's
rails along the partitions, and the top's clock tree from two taps.
Figures are the flow's own reports (OpenROAD, slow corner for setup,
estimated parasitics) unless a line names a sign-off run. Scratch trials
ran outside the flow on copies of a run's databases; their scripts are not
committed, and what they decided is written here.

Run P11: global route
=====================

Third checkout, own build folder (commit c3a9815, ``make top-global_route
NUM_THREADS=4``), from its tree database:

- First route: no overflow on any layer after 14 min 23 s, 1,731,202 um of
  wire.
- Repair on global-route parasitics: 642 slew and one capacitance miss,
  910 buffers in 639 nets.
- Setup repair with the test ports held at their functional values: from
  -371.2 ps to -158.6 ps (1,270 endpoints left, the return engines' entry
  flags behind the crossbar's grant: ``u_return1/g_entry[8].listed[0]``).
- Hold repair: 3,661 endpoints, worst -179.6 ps
  (``u_return0/stage1_sector``); the stage then stopped with RSZ-3009
  (``insert_buffer failed on drvr_pin 'sch_ready[4]'``): the port's only
  load is its port buffer, which the stage keeps dont_touch, so the repair
  had no load to buffer. The hold repair now runs with the port buffers
  free (commit 0fb4d3e); it only inserts.

Where the crossbar's outputs sat
================================

On run P10's global route (same placement flow as P11), read from the
database:

- All four ports' crossbar output registers (``g_port[p].hold_data``)
  stood at x 212 to 435 um, medians 284, 286, 320 and 308 um, where the
  four return engines' beats meet; port 0's client registers
  (``cl_rsp_data``) had a median x of 275 um though its pins lie above
  partition 0 (32 to 156 um), and the client tag registers
  (``cl_rsp_tag``) stood in the south strip (y 104 to 110 um), the cause
  of run P9's output misses on ``cl_rsp_tag``.
- The 1,088 nets from the south strip to the north strip crossed the
  partition row near the middle: 534 of them had a guide of over 60 um
  through the 11.66 um channel between partitions 1 and 2 (M3, M5 or
  M7), and the 228 M7 guides over a partition lay a median 22 um from
  its edge, all but ten over partitions 1 and 2.

Fences (``flow/rdc_top/fences.py``)
===================================

Exclusive regions for the global placer only, released after it
(``flow/rdc_top/global_place.tcl``; every fenced cell was inside its
region in each run):

- Trial 1 (scratch, run P11's grid): each port's whole ``g_port[p]``
  slice, grant logic included, under its partition: global-placement
  slack -324.8 ps (port 3's grant logic, fenced under partition 3, now
  about 350 um from return engine 0).
  The grant logic was then left free.
- Run P12 (commit d61e7e1 and the grid change below): the output
  register, its clock gate and the select logic (1,217 cells, 210 um2 a
  port) in the row between the staging RAMs and partition p, and the
  client registers (268 cells, 98 um2) along the north edge above it.
  Placement: setup -10.9 ps, TNS -18.5 ps. A scratch global route of its
  global placement had 205,796 overflow after two passes, nearly all
  horizontal: 32,251 in the south strip, mostly over the staging RAMs at
  y 70 to 85 um, where only M6 crosses them, and 17,201 in the partition
  row, which has no horizontal layer. Each return engine's 256-bit beat,
  read straight from its RAM's pins, must reach all four ports' select
  logic. Run P12's own global route was still removing overflow after 16
  passes and 55 minutes (run P11: none left after 14 minutes).
- Run P13 (commit b24f19c, ``FENCE_SIDES=north``): the client registers
  alone are fenced; the crossbar's output registers are placed freely, as
  in run P11, and their nets cross the partition row to the client
  registers above their own partitions.

The own floorplan check now holds each port's 268 client output registers
(``cl_rsp_*`` and the port's ``client_sector``) above its partition (a
register's centre within 2.16 um of the partition's span): it passes on
run P13's placement and fails on run P11's (524 of 1,072 outside); its
self-test moves one tag register to the south edge and sees the item fail
(``checks/selftest.py``, all eleven cases pass on run P13's placed
databases, the scan-gate case among them for the first time). The fences
stage misses the four client sector registers, which synthesis names
``g_port[p].client_sector``; in run P13 they were placed above their
partitions all the same.

Top grid along the partitions
=============================

Run P9's sign-off IR (folder ``rdc_top.c``): the 1,432 ground nodes above
20 mV all lie on two M1 rails, y 111.24 um (the last rail under the
partitions) and y 236.52 um (the first above them); the worst, 147 mV,
at (360.3, 111.2) um. In run P11's grid those rails, 18 nm M1 and M2 lines
along the whole strip, had no via stack: the core M5 straps stopped at the
last M6 strap (VSS at 110.82 um), short of the 1 um grid halo around the
partitions. With the halo at 0.2 um on the partitions' south and north
sides (commit 511f3a2), a scratch grid of run P11's taps database shows the
stacks: in x 350 to 372 um, y 109.5 to 113 um, 16 M4-M5 vias on VSS
against 12 (the rail at 111.24 um now among them), and on the north side
12 against 8. Not yet measured by a sign-off run.

Clock tree
==========

Run P12's tree (single tree from the port over every register, as in runs
P8 to P11): after the stage, setup -396.6 ps and hold -319.1 ps (1,453
hold buffers, RSZ-0064). ``u_return0/stage3_sector`` was clocked at
1,073 ps against a register mean of 694 ps: ``clkbuf_1_0_1_clk_regs``,
which feeds eight leaves in the south-west, stood at (290.3, 236.5) um
above partition 1, and ``clkbuf_leaf_40_clk_regs`` came 481 ps after it.
The tree builder keeps buffers off macros by default (its
``-obstruction_aware`` is obsolete in this OpenROAD); the upper buffers of
one tree over both strips fall in the partition row all the same.

The tree stage now builds two taps behind a root buffer at the port, as
the plan's trunk has it (commit 8348960): the north strip's sinks (198
on the tap net, the rest behind clock gates) and the south strip's (518),
and gives the tree builder the tap nets, every gated net below them and
``apb_pclk``. Trial on run P13's placement, tree part of the stage (the
committed script with an earlier form of its helper that averages a
tap's registers; run P13's own tree stage printed the same taps, root
and partition figures; placement parasitics, M5 clock wires, slow
corner):

========================================  ==============  ==============
Figure                                    Run P10's tree  Trial (taps)
========================================  ==============  ==============
Register mean                             807 ps          565 ps
Register groups (entries), min to max     689 to 894 ps   546 to 589 ps
Groups, 10th to 90th percentile           786 to 846 ps   550 to 574 ps
Taps' register means                      n/a             467 and 461 ps
========================================  ==============  ==============

The partitions' clock pins came out at 228 to 248 ps, so their registers
(view insertion 350.3 ps) are clocked 11 to 41 ps after the top's mean of
567 ps, where the stage aims 20 ps before it: the pins sit on the port's
net, and no delay is taken out of a late pin. Not yet changed.

Placement estimates against the route
=====================================

Run P10's tree read again on its own global route (``read_guides``,
``estimate_parasitics -global_routing``) against the tree stage's
estimate (``set_wire_rc -clock -layer M5``): register mean 599 ps against
807; the groups' offsets from the mean moved by up to 190 ps (the client
gates: port 3 -131 ps on the route, +59 ps in the estimate); the
partitions' clock pins 277 to 354 ps. The tree stage evens on estimates
that the route does not keep.

A scratch trial evened the arrivals again after the first global route
(the balancer's rounds estimated from the route, each round's edits
legalised and routed incrementally; partition pins by adding or taking out
their delay buffers), on run P10's tree: the partition pins ended within
7 ps of their aim on the route's parasitics, but OpenSTA then stopped on
an internal assertion (its vertex table) in ``report_clock_skew``. It is
not in the flow.

DRC markers of run P9 (not traced to the end)
=============================================

In the first 60 of run P9's DRC windows (folder ``rdc_top.c``):
V5.M6.AUX.2 18,002, V4.M5.AUX.2 7,940, V7.M8.AUX.2 4,801, V2.M3.AUX.2
3,776, M4.S.5 3,710, V6.M7.AUX.2 3,187, LIG.S.4-5 2,314, M5.S.5 686,
V1.S.4 515, GATE.S.1 156. Window 0 lies at x 299 to 310 um, y 99 to
110 um, in the crossbar's cluster beside the channel between partitions 1
and 2. The V5 markers are single 24 x 32 nm cuts, the size of the cut of
the technology's default VIA56 (whose M6 is 32 nm tall, the M6 width); the
rule fires where the M6 at such a cut is wider than that. Which M6 shapes
widen there is not yet traced. The front-end markers
(LIG, GATE) point at cells whose layouts meet; not yet traced.

Run P13
=======

Fourth checkout (``/work/trackD`` in this session, own build folder),
commit b24f19c: the grid, fences and placement of run P12's branch with
the north fences only (global placement, scan and placement reused by
content), then the tree stage with the two taps (22:27 to 23:10):

- Tree: the taps' registers at 467 and 461 ps, root delay of three
  buffers, partition pins 228 to 258 ps (see above).
- Before repair: setup -174.0 ps, 976 endpoints, worst at
  ``u_chan0/ret_read_entry[0]`` (the return engine's read entry, which
  comes out of the same cycle's port grant and beat choice).
- Setup repair (margin 10 ps): 587 cells resized, 100 buffers, to +10.2 ps
  with no endpoint left; hold repair: 1,824 endpoints, 9,519 buffers
  (run P11's tree stage: 18,119).
- After legalization: setup +2.5 ps, hold +4.8 ps, TNS 0 at both; design
  area 81,685 um2 (53%).

These are placement estimates (M5 clock wires); run P11's setup went from
-94.2 ps there to -371.2 ps on its first global route. Run P13's global
route started at 23:10: its first route ended with no overflow on any
layer after 8 minutes, 1,610,655 um of wire (run P11: 1,731,202 um), M7
at 6.25% of its resources (run P11: 7.86%), so the crossing nets still
take little of M7; hold -219.4 ps on the route before repair. Repair on
the route's parasitics: 601 slew misses, 898 buffers in 599 nets; setup
with the test ports at their functional values then -117.9 ps over 1,012
endpoints (run P11 at the same point: -371.2 ps over 1,561), worst at
``u_return1/g_entry[27].listed[1]``. Its setup repair was running at
landing (00:50), its hold repair and reports after it.

Run P13's global route, second start
====================================

The first start was stopped by the end of its session during the setup
repair. The stage started again at 01:03 from the same tree database
(reused by its content hash, 4 threads) and repeated the first start's
figures that its record gives: first route with no overflow, 898 slew
buffers in 599 nets after it, setup -117.9 ps over 1,012 endpoints
before the setup repair (and, before the first route, 40 port buffers
and 577 slew and capacitance buffers in 79 nets).

- Setup repair on the route's parasitics (margin 10 ps, TNS repair on
  every violating endpoint), 01:58 to 03:30: 652 cells resized (612 of
  them a faster threshold flavour), 2 buffers, 23 pin swaps. Setup
  -117.9 ps to -54.4 ps; 373 endpoints still violate (TNS -5,706 ps,
  from -57,994), worst at ``u_return0/g_entry[5].staged[1]``. Run P11 at
  the same point: -158.6 ps over 1,270 endpoints.
- Hold repair: 1,011 endpoints, -75.9 ps before it (worst at
  ``u_xbar/g_port[0].hold_include[3]``); it was still running at
  landing (06:20), having started at 03:30. A stack trace of the process
  showed it in the global router's maze route under the resizer's
  parasitics update, called for each hold buffer it makes.
- The repairs on the route's parasitics took the stage most of its time:
  the setup repair 92 minutes, the hold repair nearly three hours by
  landing. A later run can time the hold repair on placement
  parasitics and reroute once after it, and bound the setup repair's
  TNS pass. The stage's database is written when the hold repair ends;
  the detailed route (14 threads) is set to follow it.

The worst paths, read on the tree stage's database with placement
parasitics (an own timing session, not a flow stage), are the two that
runs P9 to P11 named:

- From ``u_return3/stage3_sector`` (at x 482, y 44 um) through the
  engine's request logic beside partition 3's list pins (x 489 to 506,
  y 110 um), along the south strip to the crossbar's port arbiter
  (x 295 to 309 um), and back as a grant into ``u_return1``'s entry flags
  (x 210 to 293 um): about 400 um of wire and 20 gates, slack -29.8 ps
  on that database. One engine's request decides another engine's
  grant, so the loop spans the four engines; the register that starts
  it lies 66 um south of the logic that it feeds.
- From ``u_xbar/g_port[2].holder`` (the port's token holder) to
  ``u_return0`` 210 um west (165 ps of buffered wire), through the
  urgent flags and the round-robin pick into ``u_chan0/ret_read_entry``:
  slack -54.4 ps on that database. The token is a function of
  registers alone (the holder and its age counter), so computing it
  from their next values into a register beside each engine keeps every
  cycle's behaviour and takes the long wire out of this path; it is an
  RTL change after freeze and needs the run's sign-off report as its
  reason. Not done.

DRC of run P9, read again
=========================

The marker counts of run P9's DRC quoted above and in run P11's record
are not failures. The command judges each rule of the deck except those
that stock blocks break as well (the via-width rules V1.M2 to V7.M8
AUX.2, M4 to M7 S.3 to S.5, the cells' LIG, GATE, V0 and V1 rules and
some more), and counts a marker only where it touches its window, not in
the 0.6 um margin that each window's cut carries. Read that way from the
marker files of the 260 windows that had ended (an own reading of the
files with the window grid rebuilt from the die's outline, not a check;
the same reading of rdc_chan's passing run P8 finds nothing, as its
report says), no marker of a judged rule lies in its window. The
non-stock markers that the files hold (GCUT.AUX.1, M4.W.5, M2.A.1,
V1.M2.EN.2 and a few others, 822 in all) all lie in the margins, near
the edge of each window's cut (why they arise there was not traced).
The top's DRC has still not run to its end on
any layout.
