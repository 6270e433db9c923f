=========================================
T1: revision B loop placed as a trial
=========================================

Run T1 applied ``eco/waiter_cap.patch`` to a copy of the revision A sources
(``make rtl-b``) and took the partition through placement with the flow of
commit 2073a0b, as review finding R8 asks before RTL freeze. The cap is one
more term in each lookup's can-merge compare, and its merge position shares
the adder of the ``PEAK_WAITERS`` total.

=====================================  ============  ============
Figure                                 Revision A    Revision B
=====================================  ============  ============
WNS, slow corner, after placement      +0.8 ps       -1.1 ps
TNS                                    0.0 ps        -1.1 ps
Cells after synthesis                  45,426        46,044
Cell area (um2)                        7,720         7,818
=====================================  ============  ============

The worst path of revision B is the bank-group room path, as in revision A,
not the cap. Paths from the cap flops have +162 ps, and paths from the
lookup-order register through the rank and adder into the cap compare have
+62 ps (revision A +148 ps). Revision B needed 96 SLVT swaps in its second
repair pass, where revision A closed with 18 LVT resizes.

The cap logic maps on its own to about 136 cells (about 122 in the loop and
14 in the registers, four flops included), twice the plan's estimate of 60
gates. That leaves about 64 of the 200-cell ECO budget for buffers and moved
cells (open). The patched bench (``+test=cap``, caps 0, 1, 2, 3 and 15) and
``make formal-b`` (allocation unbounded, loop bounded to three steps, which
does not reach the cap on an existing open entry) pass. The Python reference
model has no cap yet.
