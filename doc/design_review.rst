==========================================
Omphacite-RDC design review
==========================================

The plan of Omphacite-RDC was reviewed before design work by working concrete
cases through it, from the requirements and the plan alone. Findings R1 to R11
come from that review. The design decisions that settled what the plan left
open were reviewed in the same way, which gave findings S1 to S5. Every finding
was accepted and no requirement was eased. S1 is kept as a known limit and
stays open.

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by testbench and plusarg. A check that has not run yet is marked "to run". Results are from runs B1 and P2 of ``runs/`` and from ``make model`` and ``make formal``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Entry X is issued with mask 01 and port 1's list on X is full. Ports 0 and 1 look up X's address in one cycle. Port 1 merged into X because it matched port 0, so sector 1 was not fetched or a fifth record was written.
     - high
     - The lookups of a cycle give the outcome of applying them one at a time in order. A same-cycle match merges only where that lookup could hit the entry alone.
     - ``rdc_chan_tb +test=issued_full_list``, ``formal/rdc_match.sby`` (task reach, bounded to three steps)
     - bench passes; proof bounded
   * - R2
     - Cap 1 or 2, and three or four ports request a new burst in one cycle. The merge position left out the allocating lookup, so entries ended with one waiter over the cap and ``PEAK_WAITERS`` read low.
     - high
     - The merge position counts every earlier lookup of the cycle, the allocating one included. Counts are cleared at allocation.
     - ``rdc_chan_tb +test=same_address`` (counts and ``PEAK_WAITERS``); the revision B bench with caps 0, 1, 2, 3 and 15
     - revision A passes; revision B in progress
   * - R3
     - Two bursts back to back on one channel, with several waiters on one port. The top had one record register and each list was sent once, so a list was overwritten or a waiter lost. Holding 64 lists per channel in flops would take about 69,000 flops.
     - high
     - The lists stay in the waiter SRAMs until the entry is freed. The top reads them by entry (``ret_read``) when a beat is chosen and keeps a small delivery record per staged entry.
     - ``rdc_top_tb +test=waiters``, ``model/rdc_messages.m``
     - passes
   * - R4
     - A lookup merges into X in the cycle in which X's first beat is sampled, and the list read misses its record. A lookup adds sector 1 in the cycle in which X leaves its queue, so the burst goes out with mask 01 and later sector-1 waiters hang.
     - high
     - Issue is the registered SRAM read of the queue, and the output register takes the mask after it. The entry in the return register is closed, and a record in flight is forwarded into the list read.
     - ``rdc_chan_tb +test=event_edges``, ``model/rdc_pipeline.m``
     - passes
   * - R5
     - Beat of X at cycle 0, a gap, beats of Y at cycles 2 and 3. With the SRAM chosen by arrival count, the read of X collides with the write of Y in one single-port SRAM.
     - medium
     - The SRAM is chosen by the parity of the arrival edge, and reads come only from the other SRAM.
     - ``rdc_top_tb +test=waiters`` (streams with odd and even gaps)
     - passes
   * - R6
     - APB write W1 completes, then ``rst_n`` is pulsed alone. The core's toggle state is reset while the APB side keeps its toggle, so W1 is performed again after the release. A write ended with ``apb_pslverr`` is also completed later.
     - high
     - The core takes the synchronized request toggle as seen during its reset, and the APB side starts no toggle while it sees the core in reset. The 80 ns minimum covers both synchronizers at the slower clock.
     - ``rdc_top_tb +test=apb_core_reset`` (reset in each cycle of a write and a read)
     - passes
   * - R7
     - The burst in entry 5 is popped, then the core is reset alone. Its beat arrives after the release, when entry 5 holds a new burst, and the new waiters get the old data. Beats during the reset reach logic in reset.
     - high
     - An interface rule. The scheduler and return path share the core reset, and ``rr_valid`` is 0 until ``cl_req_ready`` first rises. No beat comes for a burst popped before the reset, and a beat in that window is ignored.
     - ``rdc_top_tb +test=beat_in_reset`` and the bench's assertion on its scheduler
     - passes
   * - R8
     - Cap 2, an entry with one waiter, four same-address lookups. Each outcome depended on the earlier compares, a serial chain of about 21 gate levels added to a full loop, which a 200-cell ECO cannot recover.
     - high
     - Each lookup compares its registered rank with what the entry's counts allow, in parallel. At most one entry per address is allocated per cycle. The cap is one more term.
     - Trial synthesis and placement of revision B's partition (run T1)
     - -1.1 ps after placement, cap paths +62 ps; the gate ECO's rehearsal on the synthesized netlists is proved exact but adds 2,448 cells (run E2): open
   * - R9
     - The loop at SS has about 820 ps after uncertainty, clock-to-output, ICG enable setup, clock advance, OCV and wire, about 18 LVT levels. A 16:1 set multiplexer and an ICG enable in the loop need more, and SLVT for them would pass 28%.
     - high
     - Sets are read into registers a cycle ahead with forwarding. Clock gates are per set and enabled from those registers. Entries use D-side enables. 32 entries if still short.
     - Placed timing of ``rdc_chan`` at SS with scan flops, clock gates, OCV and uncertainty (run P2)
     - -3.9 ps after placement, 0% SLVT; routed at -7.25 ps at sign-off (one endpoint, run P6); after the partition's ECO, setup +19.53 ps and hold +6.72 ps at sign-off, SIGNOFF PASS (run P8): passes
   * - R10
     - Two channels at full rate whose due beats both go to port 0. With one read slot fixed at write + 3 the slot is lost. With uniformly random ports only about 2.7 of 4 ports are used, about 70 GB/s.
     - high
     - Each cycle's staging read is chosen among the new beat and the staged beats that still owe a port, and the beat is multicast to every free owed port. The rate is bound for evenly spread traffic, and random traffic is checked with its rate reported.
     - ``rdc_top_tb +test=workload`` (102.4 GB/s), ``rdc_top_tb +test=random`` (54.5 GB/s reported, run B5)
     - passes
   * - R11
     - The 15 um channel between a staging pair faced 1,040 signal pins and held the return engine, about 1,060 nets against 962 vertical tracks before power and cells.
     - medium
     - The channel is 30 um wide (about 1,925 tracks) and kept for pin escape. The engine and registers moved to the row along the south edge. The pair spans 96.5 um.
     - Top global route with no overflow, with its congestion map in ``runs/``
     - passes at global route: run P10's global route (the top rebuilt against the signed-off partition views) ended with no overflow on any layer, its congestion map is ``runs/img/rdc_top_congestion.png``; the staging channels and the channels between partitions are kept free of cells (P3, P8). Run P9's route of P8's tree overflowed 70; its detailed route ended with no violations after nine passes and the sign-off routing check passes on it (run P9's sign-off). The crossbar's outputs, which the plan runs north over the partitions on M7, are mostly routed through the channels between partitions instead (run P11's record). Run P11's global route ended with no overflow after 14 minutes; fencing the crossbar's output registers in the row under each partition (run P12) left 205,796 overflow after two passes in a scratch route, over the staging RAMs, so only the client output registers are fenced, above their partitions (run P13's record)
   * - S1
     - Evenly spread traffic whose channels return beats in step over ports 0, 1, 2 and 3. Each cycle's beats want one port, and a beat that loses can be read again only at an edge of its SRAM's parity, so the return rate falls far below the full rate.
     - medium
     - None. The parity rule is kept because the single-port staging SRAMs allow one access per cycle and the rule keeps reads and writes apart. It is a known limit that stays open. The full rate holds for traffic whose channels return beats for distinct ports in each cycle.
     - ``rdc_top_tb +test=instep`` checks every delivery and measures 36.1 GB/s, about a third of the full rate (run B5), on the stream given in the specification, Throughput; ``+test=workload`` holds the full rate
     - open, listed
   * - S2
     - With port 0 always first, a port 3 lookup held by a full set is retried after ports 0 to 2 in every cycle, and they keep taking each freed way. Port 3 starves.
     - high
     - A rotating priority port moves to a held port and stays there until it is taken.
     - ``rdc_chan_tb +test=priority``, ``model/rdc_pipeline.m``
     - passes
   * - S3
     - ``rst_n`` asserts asynchronously through the synchronizer's clear straight into registers with a synchronous reset. The assertion reaches them untimed and can land in different cycles.
     - high
     - Two plain flops follow each synchronizer, and the second drives the synchronous reset, so assertion and release are both timed.
     - ``rdc_top_tb +test=core_reset`` and ``+test=min_reset``; sign-off crossings and timing of ``rdc_top``
     - bench passes; sign-off to run
   * - S4
     - ``apb_presetn`` alone clears the APB side's request toggle while the core keeps its own copy, so the core sees a toggle change and starts a transfer.
     - high
     - The APB reset is synchronized into ``clk``. While it is asserted the core accepts no request, follows the request toggle as seen and returns its acknowledge toggle to 0.
     - ``rdc_top_tb +test=apb_reset`` (reset in each cycle of a transfer, access in the first cycle after)
     - passes
   * - S5
     - A held lookup keeps the rank registered over its first cycle's lookups, while the next cycle brings new lookups to the same address. Two lookups can then share a rank and overfill a list or pass the cap.
     - high
     - The rank is registered over the lookups that will share the next match cycle, precomputed for each hold outcome and selected by the hold results.
     - ``rdc_chan_tb +test=priority`` and ``+test=random``, ``model/rdc_pipeline.m`` (equality invariant)
     - passes
