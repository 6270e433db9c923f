P30: the top's global route through both rounds
===============================================

Run P29's global route stopped in its second hold round::

   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Error: global_route.tcl, 244 EST-0005

The router keeps the ``-allow_congestion`` flag of its last call, and a
congested route counts as no route while the flag is clear. The first
slew round's incremental route ended congested, and the second hold
round started its incremental route without the flag, so the estimate
that followed found no route. A scratch probe on the partition's placed
database, with every layer's capacity cut to 15% so that one pass ends
congested, gave EST-0005 after an incremental start without the flag and
an estimate after one with it (about one minute each; not committed).

Fix: every call of the router in the top's stage goes through the stage's
wrapper, which adds the flag (commit 2abdf37). ``make signoff`` builds both
levels with ``-k`` first, so that a level whose layout stops no longer
keeps the other level from its sign-off run.

CI does not reach this stage. It runs the flow of ``rdc_chan`` through
placement and the top's synthesis and floorplan, as the requirements' CI
paragraph sets out; the top's global route needs the partition's views and
the top's tree, about an hour of the flow on this machine, and only
``make signoff`` runs it. A run of the stage on a smaller database would
be a test of the build scripts, which the requirements leave out of
scope, so no CI test was added for it.

Run P30
=======

``make chan-gds chan-views NUM_THREADS=6`` and ``make top-global_route
CHAN_VIEW_SOURCE=delivered NUM_THREADS=8`` ran side by side from an empty
build folder at commit 2abdf37. The top's tree stage and its global route
up to the first slew round repeated run P29's figures to the last digit.
The stage then went on through the second hold round and the second slew
round and finished (3 h 21 min), with these figures at its close:

.. list-table:: The top's global route, run P29 (second start) against run P30
   :header-rows: 1

   * - Point in the stage
     - Run P29
     - Run P30
   * - First route, setup after repair (test ports held)
     - +10.1 ps
     - +10.1 ps
   * - Hold round 1, on the route at its close
     - -0.1 ps
     - -0.1 ps
   * - Slew round 1, misses before and after (1,508 buffers)
     - 391, then 1,218 slew and 40 capacitance (GRT-0115)
     - the same
   * - Hold round 2
     - stopped (EST-0005)
     - -144.9 ps on the route, +20.0 ps after repair (552 buffers), -79.2 ps on the route at its close (GRT-0115)
   * - Slew round 2, misses before and after (556 buffers, 312 resized)
     - not reached
     - 1,363 slew and 71 capacitance, then 1,593 and 89 (GRT-0115)
   * - Stage close, test ports free: setup, hold
     - not reached
     - -2,704.1 ps (TNS -10,225 ns), -210.7 ps (TNS -76.4 ns)
   * - Stage close: clock ``clk`` setup skew, area
     - not reached
     - 573.8 ps, 83,536 um2 (54%)
   * - Congested cells in the last route's report
     - not reached
     - 252

The worst slew pins at the close are placement buffers on the long nets
from the staging SRAMs' gap to the north registers (``place17121/A`` at
2,133 ps against 320 ps). So the stage now finishes, but the slew rounds as
committed make slew, hold and congestion worse on each round, and no
detailed route was started on this congested route. The partition reached
its ECO stage with no detailed-route violation while this was written.
