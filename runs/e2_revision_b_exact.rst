===============================================================
E2: revision B's waiter cap, exact against revision B's netlist
===============================================================

Run E2 builds the waiter cap of revision B as a gate patch on revision A's
synthesized netlist and proves the patched netlist equivalent to revision
B's synthesized netlist, with the registers paired by name. The patch is
exact, but it adds far more cells than the 200 that the requirement allows.

Checks
======

The rehearsal compares the points below, both over random cycles and by a
proof. The proof builds one and-inverter graph from the Liberty functions
of both netlists, with every register, port and macro output as a shared
free input, and ABC's ``&cec`` proves each xor of a pair of points to be
zero or returns a witness.

=================================  ==========================================
Point                              Value compared
=================================  ==========================================
Register                           Next value, scan enable low, clock gate
                                   enable applied
Macro input pin                    Value (waiter and queue SRAM ports)
Output port                        Value
=================================  ==========================================

Two faults of the earlier comparison were fixed. The four CTRL[11:8]
registers were left out of it, and the macro inputs were not compared at
all. Both are now compared, and each was seen to fail once: a patched
netlist whose first cap register takes the data of the second differs in
522 of 2,048 cycles on that register, and a queue SRAM whose write address
bit 0 is tied to another pin differs on that pin, where the earlier
comparison reported neither.

The random comparison was also too weak to judge the patch. The E1 patch
differs from revision B in two or three registers a seed over 2,048
random cycles, but the proof finds 453 of the 6,635 points different
(mostly the table counts and masks, the view registers and the lookup
heads). The failing cycles examined lie in register states that no reset
reaches (two lookups of one address whose views carry different totals,
for example), and the equivalence check covers every state.

Every run also checks the proof itself. With the cap held at zero,
revision A unpatched must agree with revision B on every point, and with
the cap free it must differ.

Patch by rectification
======================

Synthesis merged the loop's terms into their loads. Revision B also
reaches outcomes that revision A never produces (a lookup that allocates
and also joins an earlier lookup's new entry, for example), and revision
A's logic behind the terms need not give revision B's result for them.
Gating the terms, as in E1, is therefore not enough. The patch is now
built net by net against revision B's netlist instead:

#. Each net of revision A is paired with the nets of revision B that
   have its function when the cap is zero (simulated over 65,536 patterns,
   half of them biased towards valid lookups of one address and small
   totals).
#. Going through revision A in topological order, a net whose value from
   its patched inputs differs from the only value that its paired nets
   of revision B take with the cap free gets a new driver. A net whose
   every load gets a new driver as well keeps its own.
#. The new driver is a net that already carries the value, or a copy of
   the revision B cell behind it, whose inputs are found the same way.
   The four cap registers sit on the clock leaf of ``merge_en`` and
   take their data logic from revision B in the same way.
#. The patched netlist is compared over random cycles and then by the
   proof. Each witness joins the patterns with 255 nearby copies, and the
   patch is built again.

Pairing by simulation can be fooled by nets that differ only in rare
states, and the witnesses of the proof are what removes those pairings.
Started without witnesses, the rehearsal converged after 16 rounds and 58
witnesses (about 80 s a round). The witnesses are kept with the report in
the build folder, so a clean build folder takes all 16 rounds again. Two
later runs, after the top's return engine and crossbar changed (run P18)
and both revisions were synthesized again, converged in their first round
with the same figures; the last one took 2 min 7 s.

Results
=======

=======================================  ============  ==============
Figure                                   E1            E2
=======================================  ============  ==============
Cells added                              453           2,448
Loads moved                              1,181         3,503
Nets of revision A given a new driver    n/a           624
Points that differ by proof (of 6,635)   453           0
Points that differ, seeds 11 to 13       3, 2, 2       0, 0, 0
Points that differ, seeds 14 to 16       not run       0, 0, 0
=======================================  ============  ==============

Each seed runs 2,048 random cycles. ABC's ``iprove`` proves the final
miter as well (42 s), and the graph agrees with the simulator on every
point in 24 random states of both netlists.

Size
====

Of the 624 nets that get a new driver, 334 are computed from inputs that
the patch leaves unchanged, so each of them needs at least one new cell in
this construction. The other 290 lie further down the loop. A test of
all 624 against the cap's own terms (``cap_open`` and ``cap_turn`` of
each lookup and the cap test of each pair, alone and anded with
``open_ok``, the valid bit or ``new_path``) found that only 34 of them
could be fixed by moving one input pin of their driver onto such a term.
A search of every existing net, with the pin's free states kept at their
present values, found such a pin for 2 of them.
A patch of 200 cells would therefore need a different cut than any found
here.

Open
====

- The patch adds 2,448 cells, twelve times the 200 added or moved cells
  that the specification allows. The rehearsal now checks that size too,
  so ``make eco-b-rehearsal`` fails on it (``size 2448 cells added, at
  most 200 allowed``) while every point of the proof agrees.
- The patch copies revision B's cells, so it follows revision B's
  synthesis and must be built again whenever revision B is synthesized
  again.
- Not run: the patch on the routed partition (placement, scan chain of
  the cap registers, routing), revision B's sign-off and its views.
