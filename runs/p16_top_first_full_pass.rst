==========================================================================
P16: the top routed again with the chain and scan-gate fixes (lost)
==========================================================================

Run P16 carries the top from its scan stage to GDS with the two fixes of
run P15's record: the tree stage's chain ordering rewires a chain's tail
at the tail's own pin (``flow/rdc_top/cts.tcl``), and the scan stage's
gates in front of the partitions are LVT cells (``flow/scan.py``). The
partition is run P15's (signed off, SIGNOFF PASS); the top is built
against the partition's delivered views (``views/rdc_chan``).

The top ran in a second build folder, ``/var/cache/omphacite/build_fix``
(``BUILD_DIR=...``), from commit 90b68f0's flow: scan to tree stage on
2026-12-26 (the previous session), the global route again from the tree
database, then the detailed route, with:

- ``make top-detail_route BUILD_DIR=/var/cache/omphacite/build_fix
  CHAN_VIEW_SOURCE=delivered NUM_THREADS=10``; that make was ended once
  the global route's process was running, and the detailed route started
  by ``make top-detail_route ... NUM_THREADS=14`` when it had written its
  database (the stage's hash was unchanged, so make took the database as
  it was);
- ``make top-eco top-final_check BUILD_DIR=... CHAN_VIEW_SOURCE=delivered
  NUM_THREADS=14`` (commit f9d3c39's ECO stage, ``ECO_REPAIR = 0``);
- the GDS stage's command (``flow/stream.py``) run by hand with the
  stage's settings, with the partition's GDS of run P15 (the stage's make
  rule would have rebuilt the partition in that folder);
- the top's results (synthesized and final netlists, ECO database, DEF,
  SPEF, GDS and chain lists) copied into ``build/rdc_top`` for sign-off,
  whose configuration names that folder.

Figures are the flow's own reports unless a line names a sign-off run.

Tree stage (from the previous session)
======================================

Setup -1.6 ps, hold +6.6 ps on placement estimates, design area
81,728 um2; 493 chain link buffers removed by the chain ordering. Sign-off's
``equiv`` on this tree database (a scratch configuration naming it, run in
the previous session) passed 6 of 6: the chain ordering no longer touches
functional nets.

Global route
============

22:48 to 01:27 (2 h 39 min on ten threads; run P15's took 1 h 19 min).
The first route had no overflow on any layer (M2 24.8% used, M7 6.5%).
Setup read -172.9 ps before the repair and -118.0 ps after it (run P15:
-28.9 ps), the worst paths into the partitions' ``ret_read_entry`` pins
from the return engines; that repair took most of the stage, since each
change is routed again on the route's parasitics. Hold on placement
estimates -39.9 ps before its repair and -26.3 ps after (102 buffers);
-91.1 ps on the route's parasitics with the test ports free (run P15:
-124.6 ps). Design area 83,490 um2 (54%).

ECO stage, tried on run P15's routed top
========================================

The ECO stage (``flow/rdc_top/eco.tcl``) was tried in scratch sessions on
run P15's routed database while run P16 routed. Its extraction with the
via resistances that sign-off sets reads setup -250.4 ps and hold
-163.9 ps (sign-off: -250.4 and -167.0). With ``ECO_REPAIR = 1``:

=======================================  ==================================
Step                                     Result
=======================================  ==================================
Slew and capacitance repair              1,140 buffers, setup -213.5 ps
Setup repair by sizing                   -49.5 ps (21 endpoints left)
Setup repair by buffering                -46.0 ps (about 5 minutes)
Hold repair, test ports free             +10.0 ps (2,898 buffers)
Legalisation                             5,330 cells, at most 104.9 um
Nets to route again                      10,565
Incremental global route                 about 50 minutes (50 iterations,
                                         ended with congestion); over 20
                                         minutes with 5 iterations
=======================================  ==================================

The detailed route after it did not run to its end: a first start stopped
on a deprecated router option (fixed), and a second, on two threads, was
still in its incremental global route when the machine was replaced. So
the stage runs with ``ECO_REPAIR = 0`` and does the extraction and the
supply fix alone; on run P15 that took the supply pins left on no net from
74 to 0.

Detailed route and end of the run
=================================

The detailed route started at 01:27 on 14 threads: 26,882 violations
after its first pass and 7,723 after the second (about 02:33). The
machine was replaced during the third pass, and the build folder was lost
with it, so run P16 has no routed database, ECO, GDS or sign-off run. Run
P17 repeats it from an empty build folder with the same flow.

=====================================  ===========  ===========
Figure (flow's reports)                Run P15      Run P16
=====================================  ===========  ===========
Setup at global route, after repair    -28.9 ps     -118.0 ps
Hold on the route's parasitics         -124.6 ps    -91.1 ps
Design area after global route         83,462 um2   83,490 um2
Global route time                      1 h 19 min   2 h 39 min
Detailed-route violations, pass 2      n/a          7,723
=====================================  ===========  ===========

Not measured: the routed timing, the ECO stage on the routed database,
the GDS and every sign-off check.
