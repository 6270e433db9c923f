==========================================================================
P17: both levels rebuilt from an empty build folder after the machine loss
==========================================================================

The machine was replaced after run P16, and its build folder went with
it. Run P17 rebuilds both levels from the committed flow (commit 4b8c0d4's
flow, unchanged since run P16) in an empty build folder, side by side:

- ``make chan-gds NUM_THREADS=6``, the partition from synthesis to GDS
  (runs P14 and P15 used 14 threads, so its routing differs in detail);
- ``make top-global_route CHAN_VIEW_SOURCE=delivered NUM_THREADS=8``, the
  top against the partition's delivered views, up to its global route.

Figures are the flow's own reports unless a line names a sign-off run.

Partition
=========

The partition's flow ran from 03:12 to 06:56 on six threads. Its detailed
route ended with no violation, and the flow's extraction with via
resistances read setup -7.3 ps and hold +2.8 ps there; after the ECO stage
(repairs, and the whole block routed again from its guides, 22,608
violations after the first pass and none after the sixth) it read setup
+19.5 ps and hold +6.1 ps.

Its sign-off run (``signoff run signoff/rdc_chan.toml -j 8``, 12 minutes)
says SIGNOFF PASS with 28 checks passed: setup +19.534 ps and hold
+6.724 ps at the slow corner, 398.0 mm of wire and 42.35 mW, the same
figures as runs P8, P14 and P15 to the last digit, although those ran on
14 threads. The record check agrees on all 15 figures.

Own checks on the same files:

========================================  ====================================
Check                                     Result
========================================  ====================================
Scan shift (``make scan-rdc_chan``)       8 chains shift, 0 errors: pass
Floorplan check (``chan-final_check``)    utilization 61.0% against 51 to
                                          60%: fail, as listed
Skew script, slow corner                  77.9 ps across all registers
                                          against 62.5 ps, register-file
                                          clock pins up to 66.7 ps from the
                                          register mean: fail, as listed
Skew script, typical and fast             register skew 50.8 and 46.0 ps;
                                          register-file clock pins up to
                                          36.7 and 77.6 ps from the mean:
                                          fail, as listed
========================================  ====================================

``make chan-views-check`` wrote the partition's abstract and its three
timing views from run P17's ECO database, one corner a session, and all
four equal the delivered views in ``views/rdc_chan`` byte for byte.

The skew script ran by hand with the partition's settings of
``make timing-skew`` (whose flat and top reports need the top's routed
files, which this run does not have).

Top
===

Up to the global route the top repeats run P16 exactly: the route's
parasitics read setup -172.9 ps before the repair, at
``u_chan0/ret_read_entry[2]`` over 844 endpoints, and -117.7 ps after it
(run P16: -118.0 ps). Hold on placement estimates read -39.9 ps before
the hold repair and -26.3 ps after it, and -91.1 ps on the route's
parasitics with the test ports free; the design area is 83,490 um2. All of
these equal run P16's figures. The first route had no overflow (M2 24.8%,
M7 6.5% used); the incremental routes after the repairs ended with
congestion (GRT-0115, whose amount the log does not give). The stage ran
from 03:44 to 05:56 on eight threads (run P16: 2 h 39 min on ten).

The worst path, read on the tree stage's database with placement
parasitics (a scratch session, setup +4.3 ps there), shows where the time
goes:

=========================================  ========  =====================
Part of the path                           Delay     Cells
=========================================  ========  =====================
Clock to ``u_return0/stage3_sector``       551.8 ps  tree to the south tap
Clock-to-output                            62.8 ps   SDFHx1
Buffers after the register                 239.3 ps  5 hold, 2 rebuffer, 2
                                                     placement buffers
Round-robin pick of the return engine      626.1 ps  14 logic cells and 5
                                                     buffers
Wire to the partition pin                  37.6 ps   one BUFx6f
=========================================  ========  =====================

The pick (``ret_read_entry = choose_staged ? pick : beat_entry``) has no
register between the engine's state and the partition, so the path holds
the whole round-robin search over the staged entries, and five hold buffers
lie on it right after the register (why the hold repair put them there was
not traced). On the route's parasitics the same endpoint reads 177 ps
worse. A
register on ``ret_read_*`` at the top would take the pick off this path
for one cycle of return latency (7 cycles measured, at most 8 allowed);
that is an RTL change after freeze and has not been made.

Not run
=======

- The top's detailed route, ECO stage and sign-off: setup at the global
  route is 117.7 ps short, and a detailed route (about two hours on 14
  threads in run P16) is started only once timing is nearly met.
