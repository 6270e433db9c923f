=====================================================
P7: rdc_top clock tree against the routed partition
=====================================================

Run P7 is ``make top-detail_route NUM_THREADS=8`` with the partition views of
run P6 (routed partition, one corner a session). This record covers the
trials before it, the clock-tree stage and the start of global routing. No
top database past the tree was judged.

Trials T5 and T6
================

T5 ran the top's tree with the early views, written from the placed
partition: there the partition's ``clk`` pin carries every register's clock
pin (853 fF in the view) and the partition pins arrived at 2.46 ns, so the
top's tree was meaningless (-3.4 ns). It was stopped. Early views suit the
floorplan and placement of the top, not its tree.

T6 ran ``flow/cts.tcl`` on T5's top placement (made against the early
views) with views written from the
partition's clock-tree database (clk pin 14.0 fF, insertion 429.9 ps slow).
The partitions were delayed by 1 to 5 buffers, and setup repair took the top
from -334.5 ps (top registers into ``u_chan3/ret_read_entry``, placed against
the early views) to +4.1 ps. Hold repair found 7,051 endpoints at -172.1 ps;
the trial was stopped there to free the cores for run P7.

The first start of P7 stopped in the partition join::

    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 116 EST-0104

``repair_clock_nets`` ran right after the partitions' pins were joined to the
clock net in the database. ``flow/rdc_top/partition_clock.tcl`` now estimates
parasitics first, and the second start passed.

Clock tree
==========

::

    balance round 4: clk, 8284 registers, mean arrival 681.6 ps
    partition pins 203.1 ps, view insertion 349.8 ps, top registers 688.1 ps
    delay buffers at u_chan0/clk: 5   u_chan1/clk: 10   u_chan2/clk: 10   u_chan3/clk: 5

Setup repair went from -200.4 ps (648 endpoints) to +10.2 ps; hold repair
found 6,304 endpoints at -152.7 ps, inserted 401 buffers and stopped at its
limit (``RSZ-0064``). The stage's final report, with placement parasitics::

    worst slack max -1.7     worst slack min -93.5
    tns max -2.5             tns min -3632.9
    Design area 82920 um^2 54% utilization.

Diagnosis
---------

- The worst hold path runs from ``u_chan0/wl_entry[0]`` to the address of a
  staging SRAM in ``u_return0``: the partition's pin clock arrives at
  174.5 ps at the fast corner, its output 236 ps later, and the SRAM's clock
  at 548.4 ps, with its 50 ps hold. The partitions are joined so that their
  registers meet the top's at the slow corner; at the fast corner the top's
  688 ps tree shrinks less than the partition's insertion (349.8 to
  250.5 ps), so the partitions run about 120 ps early there.
- The staging SRAMs' clocks spread from 288.2 ps to 805.2 ps at the slow
  corner: ``rehang_memories`` hangs each SRAM on the nearest leaf whatever
  that leaf's arrival, and some leaves near the south strip are early or
  late. The next start should pick the nearest leaf within the balancing
  tolerance of the register mean, and judge the partition join at both
  corners.

Global route
============

The first global route of the top ran out of room: after the resource
table (M2 derated by 52%, M3 to M7 by 26 to 33%; ``scan_en`` with 8,541
terminals) it went into the router's extra iterations to remove overflow,
and 50 minutes later it was at iteration 13 of 50, about 2 minutes each,
when this record was written. Where the overflow lies was not read: the
congestion map needs the stage's guides, which it had not written.

Not done: the end of global route, detailed route, GDS, the top's sign-off run, the
congestion map of the staging channels (R11), flat timing.
