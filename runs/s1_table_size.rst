==================================================
S1 and P1: trial synthesis and the table size
==================================================

Run S1 synthesized ``rdc_chan`` with ``TABLE_ENTRIES`` at the planned 64 at
1.25 ns (Yosys, LVT at the slow corner), and run P1 placed it with the same
flow. The plan expected about 24,000 cells per partition.

The synthesis report gave these lines::

    75720 9.98E+03 cells
    Chip area for top module '\rdc_chan': 9978.239320

75,720 cells is three times the plan and above the 72,000 cells (1.5 times the
locked ceiling of 48,000) that the size check allows. Most cells are the set
read of the match stage (four lookups each taking four ways of one of 16 sets)
and the table's D-side enables. Placement P1 closed to within 7.1 ps of the
period::

    worst slack max -7.1
    tns max -205.6
    Design area 10718 um^2 52% utilization.

The table size was therefore set to 32 entries (8 sets), the smallest
accepted size and the one nearest the plan. The trial synthesis of 32
entries (run P2) gave 51,942 cells.

=====================  ==========  ==========
Figure                 64 entries  32 entries
=====================  ==========  ==========
Cells after synthesis  75,720      51,942
Cell area (um2)        9,978       7,350
WNS after placement    -7.1 ps     -3.9 ps
=====================  ==========  ==========

With 32 entries the table can hold fewer bursts than a bank-group queue, so a
queue never fills. The partition bench's stalled-queue case prints a note
instead of its check at this size.
