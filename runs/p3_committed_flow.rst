=================================================
P3: both levels placed with the committed flow
=================================================

Run P3 is ``make chan-place top-place`` with the flow of commit 2073a0b. Two
changes separate it from P2. ABC's closing buffering and sizing steps were
dropped from synthesis, because the buffers it added (a sixth of the cells)
were placed without wires and placement repair sized them again. Repair
buffers on nets that cross a partition are legalized before setup repair.

The partition got smaller and met setup after placement. The top got worse::

    rdc_chan  worst slack max 0.8    tns max 0.0       Design area 7720 um^2 55% utilization.
    rdc_top   worst slack max -60.7  tns max -5776.6   Design area 80685 um^2 52% utilization.

==========================  =========  =========
Figure                      P2         P3
==========================  =========  =========
rdc_chan cells (synthesis)  51,942     45,426
rdc_chan WNS (ps)           -3.9       +0.8
rdc_chan utilization        51%        54.7%
rdc_top WNS (ps)            -2.9       -60.7
rdc_top TNS (ps)            -2.9       -5,776.6
rdc_top outline (um)        585 x 283  568 x 279
==========================  =========  =========

The top's worst paths run from the crossbar's port holders
(``u_xbar/g_port[2].holder``) into the return engines' beat stages
(``u_return3/stage1_sector``), the one-cycle cross-channel port grant. At
-60.7 ps the top is just within the 62 ps (5% of the period) allowed at this
stage. The grant loop needs restructuring in the RTL before the clock tree and
routing (open). The partition's utilization after repair, 54.7%, is above the
52% target, since the core is sized at 52% from the synthesized area and
repair adds cells. The floorplan checks passed at both levels, with 0% SLVT.

Run P4 repeated the top with the rows of each 30 um staging SRAM channel cut,
so that no cell can be placed there (review finding R11), and the check that
holds the channel empty. The top then met setup after placement::

    worst slack max 2.4   tns max 0.0   Design area 80495 um^2 52% utilization.

Its worst path runs from ``u_xbar/g_port[0].age`` to ``u_return0/pointer[4]``.
Both levels are over their cell ceilings after placement: ``rdc_chan`` has
48,951 cells against 48,000, and ``rdc_top`` 49,933 against 30,000 (largest
units ``rdc_xbar`` 8.1k, ``rdc_sched_out`` 6.9k, each ``rdc_return`` 5.5k).
Both need RTL reductions (open).
