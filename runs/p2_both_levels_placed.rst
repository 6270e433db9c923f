====================================
P2: both levels placed at 1.25 ns
====================================

Run P2 took ``rdc_chan`` and then ``rdc_top`` through synthesis, floorplan,
macro and pin placement, taps, power grid, global placement, scan stitching
and timing repair at 1.25 ns with 32 table entries. The top used the placed
partition's abstract and its slow and fast timing views, each written in a
session of its own.

Both levels ended within 5% of the period (62 ps) at the slow corner::

    rdc_chan  worst slack max -3.9   tns max -3.9   Design area 7793 um^2 51% utilization.
    rdc_top   worst slack max -2.9   tns max -2.9   Design area 85253 um^2 53% utilization.

The floorplan check passed at both levels. At the top it gave::

    PASS  outline about 2:1, long edges N/S 585.4 x 283.0 um, ratio 2.07
    PASS  channels at most 12 um       channels 11.66 11.66 11.66
    PASS  SLVT share                   0.0% of 50584 cells, limit 28%
    PASS  keep-out 5 um at pin edges   8 memories, 0 cells inside []
    PASS  scan chains                  9 chains of [1035, ..., 1035, 83] flops

The top is 585 x 283 um against the plan's 470 x 230 um, because the
partition grew with its cell count (about 125 um square at 52%). The worst
partition path runs from the loop's allocation registers into the per-port
counts of the table. The worst top paths run through the return engines'
cross-channel port grant (``u_return3`` to ``u_return2``).

The picture ``img/rdc_top_placed.png`` shows return-engine logic placed in the
30 um channels between the staging SRAM pairs, which review finding R11
keeps for pin escape. Whether that channel routes is not known until global
routing, which is still to run. Hold, clock skew, overflow and DRC were not
measured.
