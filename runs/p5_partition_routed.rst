==================================================
P5: rdc_chan clock tree, global and detailed route
==================================================

Run P5 is ``make chan-detail_route NUM_THREADS=8`` with the flow of commit
e6df290 and the detailed-route fixes that followed it. It is the first run of
the partition past placement.

Clock tree
==========

The tree builder put the clock gates on a tree of their own and balanced
gated branches against free ones coarsely. Register clock arrivals at the slow
corner spread from 277 to 469 ps, and the 192 registers behind one queue's
shadow gate arrived about 130 ps after the mean. The group balancing of
``flow/balance.tcl`` moves each gate's or leaf's register group as a whole,
and four rounds brought the spread to 311 to 380 ps (mean 338 ps). The
memories' clock pins hang on leaves of the register tree.

::

    balance round 1: clk, 5122 registers, mean arrival 336.3 ps
    balance round 1: 11 entries moved up, 8 delayed
    balance round 4: 0 entries moved up, 1 delayed

After repair at the clock-tree stage::

    worst slack max 9.7     worst slack min 14.1     tns max 0.0     tns min 0.0
    Inserted 7921 hold buffers.     Design area 8448 um^2 60% utilization.

Most hold buffers sit on scan paths (``SI`` pins), which stay timed in the
functional mode because the scan flop's Liberty has no condition on them.

Global and detailed route
=========================

Global routing found no overflow on any layer (M2 57%, M3 54%, M4 43%, M5
26%, M6 8% of the resources). The scan enable had a fanout of 5,171 and got a
buffer tree once its case analysis was lifted for repair. After repair on
global-route parasitics::

    worst slack max 9.8     worst slack min 13.9     tns max 0.0     tns min 0.0
    Design area 8615 um^2 61% utilization.

``runs/img/rdc_chan_congestion.png`` shows the planned use of the busiest
layer in each 5.4 um tile (white empty, red full, no blockage taken off):
worst tile 98%, 123 of 529 tiles over 80%, none over 100%.

Detailed routing ended with no violation after 83 minutes on 8 threads
(398,047 um of wire, 681,906 vias). The stage then stopped in fill
(``DPL-0050 No fillers found for SLVTN``), because only LVT fillers were
named, and the routed database had not been written before fill, so it was
lost. The script now writes ``routed.odb`` before fill and names the fillers
of every flavour. No final database, GDS, SPEF or routed view of the
partition exists yet.

=============================  ===============  ===============
Figure                         P3 (placed)      P5
=============================  ===============  ===============
Setup WNS, slow (ps)           +0.8 (ideal)     +9.8 (global route)
Hold WNS, fast (ps)            n/a              +13.9 (global route)
Register clock arrivals (ps)   n/a              311 to 380
Utilization                    54.7%            61%
Global-route overflow          n/a              0
Detailed-route violations      n/a              0
=============================  ===============  ===============

Not done or not checked: fill, the final database and GDS, extraction, the
routed partition views, and every sign-off check that needs them. The own
skew script, run on the first balanced tree with placement parasitics, found
85.6 ps between the earliest and latest register and one register file
``rclk`` 129.7 ps from the mean, over its 62.5 ps and 30 ps limits (open).

Top trials T2 to T4
===================

The top's clock tree was tried on scratch copies with partition views taken
from the partition's tree before repair (insertion delay 407 ps at the slow
corner). With the partitions as sinks, the tree builder delayed the top's
register tree by 20 buffers to meet them, and gated registers still arrived
up to 300 ps apart (a -272.8 ps setup path from ``u_return0``). With the
partitions taken off the tree, the top's groups balanced and the partitions
joined after it with delay buffers, 7,323 of 8,134 top registers arrived
between 700 and 750 ps, and the partitions' registers at about 720 to 790 ps.
That approach is in ``flow/cts.tcl`` and ``flow/rdc_top/partition_clock.tcl``
but has not been run with routed partition views or carried to routing.
