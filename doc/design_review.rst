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
by testbench and plusarg. A check that has not run yet is marked "to run".

+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| ID  | Failing case                               | Severity | Fix, or reason for none                  | Covered by                            | Status |
+=====+============================================+==========+==========================================+=======================================+========+
| R1  | Entry X is issued with mask 01 and port    | high     | The lookups of a cycle give the outcome  | ``formal/rdc_match.sby``,             | to run |
|     | 1's list on X is full. Ports 0 and 1 look  |          | of applying them one at a time in order. | ``rdc_chan_tb +test=r1``.             |        |
|     | up X's address in one cycle. Port 1 merged |          | A same-cycle match merges only where     |                                       |        |
|     | into X because it matched port 0, so       |          | that lookup could hit the entry alone.   |                                       |        |
|     | sector 1 was not fetched or a fifth record |          |                                          |                                       |        |
|     | was written.                               |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R2  | Cap 1 or 2, and three or four ports        | high     | The merge position counts every earlier  | ``rdc_chan_tb +test=r2`` (counts and  | to run |
|     | request a new burst in one cycle. The      |          | lookup of the cycle, the allocating one  | ``PEAK_WAITERS``), and the revision B |        |
|     | merge position left out the allocating     |          | included. Counts are cleared at          | bench with caps 0, 1, 2, 3 and 15.    |        |
|     | lookup, so entries ended with one waiter   |          | allocation.                              |                                       |        |
|     | over the cap and ``PEAK_WAITERS`` read     |          |                                          |                                       |        |
|     | low.                                       |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R3  | Two bursts back to back on one channel,    | high     | The lists stay in the waiter SRAMs until | ``rdc_top_tb +test=waiters``,         | to run |
|     | with several waiters on one port. The top  |          | the entry is freed. The top reads them   | ``model/rdc_messages.m``.             |        |
|     | had one record register and each list was  |          | by entry (``ret_read``) when a beat is   |                                       |        |
|     | sent once, so a list was overwritten or a  |          | chosen and keeps a small delivery record |                                       |        |
|     | waiter lost. Holding 64 lists per channel  |          | per staged entry.                        |                                       |        |
|     | in flops would take about 69,000 flops.    |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R4  | A lookup merges into X in the cycle in     | high     | Issue is the registered SRAM read of the | ``model/rdc_pipeline.m``,             | to run |
|     | which X's first beat is sampled, and the   |          | queue, and the output register takes the | ``rdc_chan_tb +test=r4``.             |        |
|     | list read misses its record. A lookup adds |          | mask after it. The entry in the return   |                                       |        |
|     | sector 1 in the cycle in which X leaves    |          | register is closed, and a record in      |                                       |        |
|     | its queue, so the burst goes out with mask |          | flight is forwarded into the list read.  |                                       |        |
|     | 01 and later sector-1 waiters hang.        |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R5  | Beat of X at cycle 0, a gap, beats of Y at | medium   | The SRAM is chosen by the parity of the  | ``rdc_top_tb +test=waiters`` (streams | to run |
|     | cycles 2 and 3. With the SRAM chosen by    |          | arrival edge, and reads come only from   | with odd and even gaps).              |        |
|     | arrival count, the read of X collides with |          | the other SRAM.                          |                                       |        |
|     | the write of Y in one single-port SRAM.    |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R6  | APB write W1 completes, then ``rst_n`` is  | high     | The core takes the synchronized request  | ``rdc_top_tb +test=apb_core_reset``,  | to run |
|     | pulsed alone. The core's toggle state is   |          | toggle as seen during its reset, and the | with the reset in each cycle of a     |        |
|     | reset while the APB side keeps its toggle, |          | APB side starts no toggle while it sees  | write and a read.                     |        |
|     | so W1 is performed again after the         |          | the core in reset. The 80 ns minimum     |                                       |        |
|     | release. A write ended with                |          | covers both synchronizers at the slower  |                                       |        |
|     | ``apb_pslverr`` is also completed later.   |          | clock.                                   |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R7  | The burst in entry 5 is popped, then the   | high     | An interface rule. The scheduler and     | The bench's scheduler model obeys the | to run |
|     | core is reset alone. Its beat arrives      |          | return path share the core reset, and    | rule and an assertion checks it.      |        |
|     | after the release, when entry 5 holds a    |          | ``rr_valid`` is 0 until ``cl_req_ready`` | ``rdc_top_tb +test=beat_in_reset``    |        |
|     | new burst, and the new waiters get the old |          | first rises. No beat comes for a burst   | drives beats in the window and checks |        |
|     | data. Beats during the reset reach logic   |          | popped before the reset, and a beat in   | that nothing is delivered.            |        |
|     | in reset.                                  |          | that window is ignored.                  |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R8  | Cap 2, an entry with one waiter, four      | high     | Each lookup compares its registered rank | Trial synthesis and placement of      | to run |
|     | same-address lookups. Each outcome         |          | with what the entry's counts allow, in   | revision B's loop at SS in ``runs/``. |        |
|     | depended on the earlier compares, a serial |          | parallel. At most one entry per address  | ECO cell count from the frozen check  |        |
|     | chain of about 21 gate levels added to a   |          | is allocated per cycle. The cap is one   | of ``rdc_chan_b``.                    |        |
|     | full loop, which a 200-cell ECO cannot     |          | more term.                               |                                       |        |
|     | recover.                                   |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R9  | The loop at SS has about 820 ps after      | high     | Sets are read into registers a cycle     | Placed timing of ``rdc_chan`` at SS   | to run |
|     | uncertainty, clock-to-output, ICG enable   |          | ahead with forwarding. Clock gates are   | with scan flops, clock gates, OCV and |        |
|     | setup, clock advance, OCV and wire, about  |          | per set and enabled from those           | uncertainty, and its SLVT share, in   |        |
|     | 18 LVT levels. A 16:1 set multiplexer and  |          | registers. Entries use D-side enables.   | ``runs/``.                            |        |
|     | an ICG enable in the loop need more, and   |          | 32 entries if still short.               |                                       |        |
|     | SLVT for them would pass 28%.              |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R10 | Two channels at full rate whose due beats  | high     | Each cycle's staging read is chosen      | ``rdc_top_tb +test=workload``         | to run |
|     | both go to port 0. With one read slot      |          | among staged beats whose ports are free, | (``return_gbps``,                     |        |
|     | fixed at write + 3 the slot is lost. With  |          | multicast to every free owed port. The   | ``lookups_per_cycle``),               |        |
|     | uniformly random ports only about 2.7 of 4 |          | rate is bound for evenly spread traffic, | ``rdc_top_tb +test=random``           |        |
|     | ports are used, about 70 GB/s.             |          | and random traffic is checked with its   | (``random_return_gbps``).             |        |
|     |                                            |          | rate reported.                           |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| R11 | The 15 um channel between a staging pair   | medium   | The channel is 30 um wide (about 1,925   | Top global route with no overflow,    | to run |
|     | faced 1,040 signal pins and held the       |          | tracks) and kept for pin escape. The     | congestion map in its record in       |        |
|     | return engine, about 1,060 nets against    |          | engine and registers moved to the row    | ``runs/``.                            |        |
|     | 962 vertical tracks before power and       |          | along the south edge. The pair spans     |                                       |        |
|     | cells.                                     |          | 96.5 um.                                 |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| S1  | Evenly spread traffic whose channels       | medium   | None. The parity rule is kept because    | ``rdc_top_tb +test=instep`` checks    | to run |
|     | return beats in step over ports 0, 1, 2    |          | the single-port staging SRAMs allow one  | every delivery and reports            |        |
|     | and 3. Each cycle's beats want one port,   |          | access per cycle and the rule keeps      | ``instep_return_gbps``.               |        |
|     | and a beat that loses can be read again    |          | reads and writes apart. It is a known    | ``rdc_top_tb +test=workload`` holds   |        |
|     | only at an edge of its SRAM's parity, so   |          | limit that stays open. The full rate     | the full rate.                        |        |
|     | the return rate can halve.                 |          | holds for traffic whose channels return  |                                       |        |
|     |                                            |          | beats for distinct ports in each cycle.  |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| S2  | With port 0 always first, a port 3 lookup  | high     | A rotating priority port moves to a held | ``rdc_chan_tb +test=priority``,       | to run |
|     | held by a full set is retried after ports  |          | port and stays there until it is taken.  | ``formal/rdc_match.sby`` (order from  |        |
|     | 0 to 2 in every cycle, and they keep       |          |                                          | the priority port),                   |        |
|     | taking each freed way. Port 3 starves.     |          |                                          | ``model/rdc_pipeline.m``.             |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| S3  | ``rst_n`` asserts asynchronously through   | high     | Two plain flops follow each              | Sign-off timing and crossings of      | to run |
|     | the synchronizer's clear straight into     |          | synchronizer, and the second drives the  | ``rdc_top``,                          |        |
|     | registers with a synchronous reset. The    |          | synchronous reset, so assertion and      | ``rdc_top_tb +test=core_reset`` and   |        |
|     | assertion reaches them untimed and can     |          | release are both timed.                  | ``+test=min_reset``.                  |        |
|     | land in different cycles.                  |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| S4  | ``apb_presetn`` alone clears the APB       | high     | The APB reset is synchronized into       | ``rdc_top_tb +test=apb_reset``, with  | to run |
|     | side's request toggle while the core keeps |          | ``clk``. While it is asserted the core   | the reset in each cycle of a transfer |        |
|     | its own copy, so the core sees a toggle    |          | accepts no request, follows the request  | and an access in the first cycle      |        |
|     | change and starts a transfer.              |          | toggle as seen and returns its           | after it.                             |        |
|     |                                            |          | acknowledge toggle to 0.                 |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
| S5  | A held lookup keeps the rank registered    | high     | The rank is registered over the lookups  | ``formal/rdc_match.sby`` across held  | to run |
|     | over its first cycle's lookups, while the  |          | that will share the next match cycle,    | cycles,                               |        |
|     | next cycle brings new lookups to the same  |          | precomputed for each hold outcome and    | ``rdc_chan_tb +test=priority`` and    |        |
|     | address. Two lookups can then share a rank |          | selected by the hold results.            | ``+test=random``.                     |        |
|     | and overfill a list or pass the cap.       |          |                                          |                                       |        |
+-----+--------------------------------------------+----------+------------------------------------------+---------------------------------------+--------+
