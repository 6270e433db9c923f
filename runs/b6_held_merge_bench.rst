B6: held lookup behind a new entry, both benches
================================================

With combining off, a lookup can be held behind a new entry of its own
address that does not cover it, while it waits on a full set. The match
unit gives the held lookup's view the new entry's mask in that cycle. No
bench checked it: the held lookup fails the cover test with either mask,
and only a later lookup of the same address from a port ahead of it in
the order reads that view. That later lookup must then join the entry, so
the address takes two bursts and the entry two waiters. With the mask
left out of the view it is held, and the address takes three bursts.

The test needs full sets, a blocker held on one of them so that its port
stays first, and combining off, which random traffic does not give. It is
``+test=held_merge`` in the partition bench (eight variants of ports and
delays, a new run) and a step of the top's ``+test=apb`` run (each of the
four partitions, through the APB registers; the top has twelve runs, the
most allowed). Revision B's partition bench runs it too.

.. list-table:: Runs on the RTL on main and on the RTL with the view's mask left out
   :header-rows: 1

   * - Run
     - RTL on main
     - Mask left out of the held view
   * - ``rdc_chan_tb +test=held_merge``
     - BENCH PASS (563 cycles)
     - BENCH FAIL: ``cfg_rdata 00000001, expected 00000002`` (peak waiters), then a queue mask 01 against 10
   * - ``rdc_top_tb +test=apb``
     - BENCH PASS (20,771 cycles, 19,394 before the step)
     - BENCH FAIL: ``APB read of 108: 00000001, expected 00000002``, then ``3 bursts of 7e00001a4, expected 2``, in each partition

``signoff run --only lock,design,bench,mutants,coverage -j 2`` on the RTL
on main with the new tests: partition 11 of 11 runs, mutants 29 of 30 and
20 of 20, coverage 100% of lines and branches; top 12 of 12 runs,
mutants 27 of 30 and 18 of 20 (the same five survivors as run B5),
100% of lines and 99.57% of branches (``rdc_apb.sv:138`` unreached, as
before). The left-out mask is not one of either draw's mutants, so the
scores do not move. Revision B: ``signoff run signoff/rdc_chan_b.toml
--only design,bench`` passes its 12 runs. The lock check was run only in
the project's checkout, not in the scratch copies that carried the
left-out mask. Gate-level simulation of the new runs was not run here; it
runs with the next whole sign-off of each level.
