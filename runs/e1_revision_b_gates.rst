==========================================================
E1: revision B's waiter cap as gates on revision A
==========================================================

Run E1 tries the waiter cap of revision B as gates added to revision A's
netlist, before any placement. ``make eco-b-rehearsal`` synthesizes the
patched RTL with revision A's script, adds the cap to revision A's
synthesized netlist with ``eco/waiter_cap.py``, and compares every register
and output with revision B's synthesized netlist over random cycles
(``eco/netsim.py``: random register states, ports and memory outputs, scan
enable low, clock-gate enables applied). The comparison is seen to pass
where it should: with the cap register held at zero, unpatched revision A
and revision B agree on every register.

The ECO script finds its inputs by function, not by name. It simulates
revision A, computes the match loop's terms of the RTL from the register
values (``eco/match_signals.py``), and takes each net whose value equals a
term or its complement.

First form: gate the three terms
================================

The cap changes three terms of the loop: ``hit_open`` and ``want_new`` of
each lookup and ``new_path`` of each pair. Each has one to three nets in
revision A, and the first form moved their loads onto gated copies (167
cells, four of them the CTRL[11:8] flops). The gated copies equal the RTL's
revision B terms in the 64 cycles checked term by term, yet 1,660 and 1,800 registers
differ from revision B (seeds 11 and 12, 4,096 cycles). Synthesis had
merged the last AND of ``hit_open`` and ``want_new`` into their loads: the
product ``open_ok[0] & clear[0]`` (``u_match/_25014_``) feeds ``hit_open[0]``
and six other cells that compute it with a further term. The nets that carry
a term are therefore not its only uses.

Second form: every product of the open-entry terms
==================================================

Lookup q's outcome is built from ``valid[q]``, ``open_ok[q]`` and the clear
test of each earlier lookup r (``~earlier_same[q][r] | open_ok[r]``).
Revision B equals revision A with ``open_ok[q]`` replaced by
``open_ok[q] & cap_open[q]`` where it meets ``valid[q]`` or a clear test
of q, and with each clear test of q gated by ``cap_turn[q]``. The second
form rebuilds each net that carries such a product, and leaves a bare
``open_ok[q]``, which also feeds later lookups' clear tests.

Two faults of the script were found and fixed on the way. The compare of
the merge position ignored its wrap at 32, which the RTL has (a register
state that no reset reaches, but the equivalence check is over every
state). And 4,096 simulated cycles were too few to tell a term from a net
that differs from it in rare cycles (a net taken for ``new_path[2][3]``
differed in one cycle of 2,048 in another run), so the nets are now told
apart over 131,072 cycles.

=======================================  ============  ==============  ==============
Figure                                   First form    Second form     Second form,
                                                       (first run)     both fixes
=======================================  ============  ==============  ==============
Cells added                              167           439             453
Loads moved                              383           1,189           1,181
Registers that differ, seed 11           1,660         221             3
Registers that differ, seed 12           1,800         337             2
Registers that differ, seed 13           n/a           312             2
=======================================  ============  ==============  ==============

Each seed runs 2,048 random cycles for the second form (4,096 for the
first). With both fixes, the misses are in ``rec_entry`` (the lookup's
target way) and ``peak_total``, one or two cycles each. A flip test on
seed 11 (each candidate net complemented in the failing cycles, one at a
time) corrected the ``rec_entry`` cycle at a cell that ands
``new_path[2][0]`` with products of the allocator's ``want_new`` terms,
so a product of the loop's terms that the second form does not yet
rebuild feeds it. Rebuilding the products of several lookups' outcomes
(a trial, not kept) left the misses as they were.

Cap logic on its own
====================

Mapped by itself with the flow's ABC script, the cap's logic took 539 cells
(400 with ABC's default script, 245 written as carry chains). The ECO
writes it as gates by hand: the merge position (``view_total`` plus the
rank, wrapping at 32) and two carry chains against the inverted cap give
both compares of each lookup (22 cells a lookup), and each pair's
new-entry test takes four cells.

Open
====

- The rehearsal fails in two or three registers a seed: revision B's cap
  is not yet an exact gate change of revision A. The next step is to
  find the remaining products by the flip test and rebuild them.
- The second form adds 453 cells, over the requirement's 200 added or
  moved cells.
- Not run: the ECO on the routed partition (placement, the new flops on
  the clock leaf and scan chain of ``merge_en``, routing), revision B's
  sign-off (``signoff/rdc_chan_b.toml``) and its views.
