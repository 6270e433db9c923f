==================================================
B4: tests for the surviving mutants of the top
==================================================

Run B3's mutant check of ``rdc_top`` left six survivors. Run B4 traces what
each of them changes at the ports and adds a test to the top-level testbench
where the specification defines the behaviour that changes. The RTL is not
changed. The first check was
``signoff run signoff/rdc_top.toml --only mutants -j 2``, on the bench of run
B3, and the last was the same command with ``--only bench,coverage,mutants``
on the final bench.

Survivors
=========

The first check drew the same six survivors as run B3. Each was traced in
the check's mutated netlist and in the RTL. Survivors 9, 100 and 104 were
also run alone, on a scratch build of the bench against that netlist.

Survivor 4 (``rdc_match_alloc``, line 35) inverts bit 0 of the count in
one compare of ``nth_free``, the one at way 2. In the netlist the count is
``{ahead[2][3], 0, 0, 0}`` and the way feeds the grants of the eight port
sets that contain port 3, so it is the way offered to port 2 in the subset
where port 3 alone allocates. Port 2 does not allocate in that subset, and
every use of a lookup's way is gated by its own allocation (``alloc_valid``,
``fills``, ``shuts``, ``new_way``, ``target_way`` and the queue's buffered
words). The mutant is equivalent, and the proof did not finish in its
minute.

Survivor 9 (``rdc_xbar``, line 101) compares ``holder`` with 0 instead of
2 in ``turn_done`` of port 3 and channel 2. With the token reserved at
channel 0, channel 2 is not eligible, so its ``turn_done`` is always 0. Its
age on port 3 then stays at the ceiling after its token turn for as long as
it owes the port, and the token stops at channel 2 each time it comes round.
Channel 2's later beats for port 3 are served sooner and those of the other
channels later. The in-step run reads 37.46 GB/s with the mutant against
34.65 GB/s, and every run passes.

Survivor 27 (``rdc_return``, line 172) lets ``owed`` of entry 7 in return
engine 0 take its updates at edges in reset. ``owed`` has no reset. Every
reader is qualified by ``staged`` or by the choice of a staged or new beat,
and a beat writes ``owed`` of its sector at the edge where it is staged,
while the reset clears ``staged``. A value written in reset is never read,
so the mutant is equivalent.

Survivor 100 (``rdc_match``, line 522) turns case item ``2'b01`` into
``2'b00`` for ``next_pair_bg`` of channel 1's port pair 0 and 1. With
neither lookup held, the new lookup of port 0 is compared with the bank
group of port 1's outgoing lookup instead of its new one. The relation feeds
only the room term of the allocation, so a lookup that fits its queue's room
is held, or one that should be held allocates. The second case does not
overflow the write buffer, because the room counts the previous loop edge's
allocations as present and the buffer passes one word to the SRAM at every
edge, so only the timing of the allocations changes.

Survivor 102 (``rdc_return``, line 302) ignores ``staged0`` in
``ret_close_valid``, so the upper beat of a two-sector burst closes its
entry a second time, one edge after the first close. The entry is already
closed, and it cannot be freed and allocated again before that beat has been
delivered. Under the interface specification's rules for the read return
(beats only for popped bursts, lower sector first, both on consecutive
cycles) the second close changes nothing. It differs only for beats that
those rules forbid, which the bench never sends.

Survivor 104 (``rdc_return``, line 176) lets ``listed`` of entry 14 in
return engine 3 take the list update at every edge where the entry's clock
runs, also when a beat is staged and no list of the entry returns. At the
upper beat of a two-sector burst this marks the lower sector listed before
its list is read, when the list stage holds a lower sector whose burst is not
yet fully delivered. The lower sector is then no longer preferred to new
beats and waits for a gap in arrivals or for its channel's next token.

Test added
==========

One test was added to the ``latency`` run, after ``test_room_pairs``, so
the number of runs stays at twelve. The existing tests and checks are
unchanged.

====================  ============  ================================================
Test                  Sign-off run  Stimulus and check
====================  ============  ================================================
``test_room_swap``    ``latency``   In each channel and for each of the 12 ordered
                                    pairs of a near and a far port, three ports
                                    allocate in bank group 0 and the near port in
                                    group 1. In the next cycle the near port sends
                                    to group 0, which has room for one, and the far
                                    port to group 1. The near port's next request,
                                    to group 2, must reach ``sch_valid`` 9 cycles
                                    after it is taken (48 cases).
====================  ============  ================================================

The specification's allocation rule counts only the earlier allocations of
the cycle to the lookup's own bank group, so the near port's request
allocates whatever the priority port, and the request behind it keeps the
latency of a lone request. The near and the far port both change their bank
group between the two cycles, so a relation taken from either port's
previous lookup is wrong in every case. The run takes 5,022 cycles instead of 2,910.

With survivor 100 selected, the run fails in channel 1, with port 1 as the
near port and port 0 as the far one::

    ERROR 3014375 ns cycle 2412: channel 1: port 1 behind a full-room allocation beside port 0 took 10 cycles to the scheduler, expected 9

A second test was tried on a scratch copy and not kept. It passed every
entry of channel 3 over once for a token beat (31 rotations of a stream of
two-sector bursts for port 1, against channel 0's stream on port 0) and
bounded the response of each lower sector. It gave at most 9 cycles with
and without survivor 104 and caught nothing. A beat passed over for a token
beat still owes every port, the token's port too, so it is still urgent at
its next eligible cycle and is chosen as in the design.

Before and after
================

The table gives the figures of the first check and of the final one.

=================================  ==================  ==================
Figure                             First check         Final check
=================================  ==================  ==================
Bench runs passed                  12 of 12            12 of 12
Bench items passed                 not run             16 of 16
Lines covered                      not run             100% (898)
Branches covered                   not run             99.57% (230 of 231)
Mutants caught                     27 of 30            27 of 30
Control mutants caught             17 of 20            18 of 20
Survivors                          4, 9, 27, 100,      4, 9, 27, 102, 104
                                   102, 104
=================================  ==================  ==================

The final check drew the same mutants, and it reports these survivors::

    survivor 4 (all): rtl/rdc_match_alloc.sv:35: bit 0 of 'sum + 3'(bits[i])' inverted in 'seen == n', in the logic of u_chan0.u_match.u_alloc.fit_way (Yosys's $eq, pin B, bit 0 of 3)
    survivor 9 (all): rtl/rdc_xbar.sv:101: bit 1 of a constant inverted in 'holder == 2'(chan)', in the logic of u_xbar.g_port[3].g_chan[2].turn_done (Yosys's $eq, pin B, bit 1 of 2)
    survivor 27 (all): rtl/rdc_return.sv:172: u_client_in.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_return0.g_entry[7].owed
    survivor 102 (control): rtl/rdc_return.sv:302: 'staged0[beat_entry[INDEX_W-1:0]]' stuck at 0, in the logic of u_chan0.u_retire.ret_close_valid
    survivor 104 (control): rtl/rdc_return.sv:176: u_return3.g_entry[14].update_hit stuck at 1 as the condition of 'if (update_hit) begin', in the logic of u_return3.g_entry[14].listed

Survivor 100 is caught by the ``latency`` run. Two mutants of the draw were
proved equivalent by the check and replaced, in both runs.

The bench's figures are unchanged (4.00 lookups and bursts per cycle, 102.4
GB/s, request latency 9 and return latency 7 cycles, in-step 34.65 GB/s).
Coverage leaves the same branch as run B3, the error arm of the APB side's
answer.

Not caught
==========

- Survivors 4 and 27 are equivalent, as shown above. No test can catch them.
- Survivor 102 is equivalent for every read return that the interface
  specification allows.
- Survivor 9 changes only how often channel 2 holds port 3's token. The
  specification's token rule says that the token stops at a channel that has
  owed the port a beat for 63 cycles in a row, but not that the count starts
  again at the grant that the token secures, and the interface specification
  leaves the order and the wait free where two channels owe one port. No
  check of defined behaviour tells the mutant from the design. A sentence in
  the specification on when the count starts again would allow one.
- Survivor 104 shows only when a lower sector is passed over by another
  passed-over beat after the token has gone, and the list stage holds, at the
  edge where its upper beat is staged, a lower sector whose burst is not yet
  fully delivered. In a stream that is the case only if the token beat's
  other sector still owes a port, or if a second port is kept busy at a
  chosen cycle, across three channels. No test was written for it.

Not run
=======

- Gate-level simulation and the rest of sign-off, which need the top's new
  layout.
- The partition bench, which was not changed.
