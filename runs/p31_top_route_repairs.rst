P31: the top laid out by the flow of commits 18a4e4c and 4ea831d
================================================================

The machine was replaced, so both levels were built from an empty build
folder: ``make chan-gds chan-views NUM_THREADS=6`` beside ``make top-cts``,
``make top-global_route`` and the later stages of the top with
``CHAN_VIEW_SOURCE=delivered NUM_THREADS=8``.

The repair after the first route
================================

The shared global route script repairs slew, capacitance and fanout once
after the first route, with the route's own parasitics
(``estimate_parasitics -global_routing``). On the top this repair made no
headway: two tries of the stage before this run (one with the router
resistance-aware on every call, one as committed in 18a4e4c) were stopped
after more than 20 minutes each in ``repair_design``, and a stack trace of each
showed the resizer at its first net, inside the global router
(``ensureWireParasitic``, ``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::run``): on the route's own parasitics the resizer has
the router bring each changed net's route up to date before it reads the
net. Commit 4ea831d makes the top's stage open the incremental route
first and read the first route as SPEF over placement estimates, as the
hold and slew rounds already did; the shared script's own start of the
incremental route is skipped.

Run P31
=======

``make chan-gds chan-views NUM_THREADS=6`` and the top's stages with
``CHAN_VIEW_SOURCE=delivered NUM_THREADS=8`` ran side by side from an
empty build folder at commit 4ea831d. The top's synthesis to tree took 51
minutes; its tree stage read setup +9.8 ps and hold +7.7 ps, as in runs
P29 and P30. The global route stage took 1 h 43 min:

.. list-table:: The top's global route stage, run P31
   :header-rows: 1

   * - Point in the stage
     - Figures
   * - First route (0 overflow after 13 extra passes, 1,641,656 um)
     - setup -2,714.1 ps, hold -127.1 ps (test ports free); 1,862 slew
       and 0 capacitance misses on the route
   * - First repair (the mended one)
     - 698 nets over the slew limit, 620 buffers, 73 resized; it
       finished, where the two tries before the mend did not
   * - Setup repair (test ports held)
     - -96.2 ps (28 endpoints) to +10.0 ps: 48 buffers, 240 resized, 5
       cloned
   * - Hold round (test ports free)
     - -131.7 ps on the route (6,348 endpoints); +20.0 ps after 6,142
       buffers; -84.2 ps on the route after its incremental route, which
       ended congested (GRT-0115)
   * - Slew round
     - 812 slew and 52 capacitance misses before; 680 buffers, 204
       resized; 869 and 70 after its incremental route, which ended
       congested (GRT-0115)
   * - Stage close (test ports free)
     - setup -2,286.9 ps, hold -155.6 ps; 869 slew and 70 capacitance
       misses; 82,900 um2 (54%); 91 congested cells (overflow 1 or 2
       each), 90 of them in the south strip under the third partition (x 348
       to 412 um, y 100 to 113 um), below the partition's edge

No overflow-free route reached the detailed route: ``make
top-detail_route`` started at 09:02 on the stage's congested route (eight
threads). Its first pass ended at 10:33 with 33,778 violations (run P25:
32,695); its first optimization pass had reached 30% with 26,139
violations at 11:12 and 70% with 17,618 at 12:00 (run P25 had 7,651 after
that pass), and the route did not finish within the session. So the ECO stage, the GDS and sign-off
did not run on this layout, and the run gives no sign-off figure.

The partition's run (six threads) had reached its detailed route (4,107
violations after its second optimization pass) when, at 10:03, the two
detailed routes held 45 of the machine's 47 GB (27 GB the top's, 18 GB the
partition's); the partition's run was stopped so that the top's would not
be killed for memory, and it was not started again in the session.

A full route in place of the last incremental one (scratch)
===========================================================

A scratch session (two threads, not committed) read the stage's database,
set the stage's layers and adjustments, and routed every net again with
one call of the router (30 overflow passes allowed), to see whether the
congestion was left by the incremental routes alone. The route ended with
no overflow after 14 extra passes, but with 1,794,299 um of wire against
the first route's 1,641,656 um, 1,387 slew and 50 capacitance misses,
setup -906.3 ps and hold -274.4 ps (test ports held; TNS -13,210.0 ps and
-81,725.7 ps). Layer usage: M2 23.8%, M3 22.6%, M4 24.9%, M5 20.4%, M6
19.0%, M7 8.4%. So a whole route clears the overflow only by detours
that cost more slew and slack than the incremental route's congestion:
a last full route is no mend. The congested window (x 340 to 420 um, y 60
to 115 um) holds 2,053 standard cells, 661 of them delay cells of the
hold repairs (32%, against 15,447 of 82,020 over the die, 19%), by a
count on the stage's database; how much of its routing demand comes from
them was not measured.

Where the hold round's delay cells come from (scratch)
======================================================

A second scratch session (six threads, not committed) routed the tree
stage's database once with the stage's layers and adjustments, without the
stage's own repairs, and read hold at the fast corner:

=============================================  ===========  ==================
Parasitics                                     Worst hold   Endpoints below 0
=============================================  ===========  ==================
Placement estimates, clock wires as M5         -31.8 ps     44
First route, test ports free                   -84.8 ps     1,169
First route, test ports held                   -84.8 ps     1,168
=============================================  ===========  ==================

The worst endpoints are the crossbar's held tags
(``u_xbar/g_port[1].hold_tag[24]`` and its neighbours: required time
488.8 ps, arrival 404.0 ps on the route). So the hold misses on the route are functional, not
shift paths, and they come from the clock: the tree is evened on the
placement estimate, and its routed leaf nets reach the crossbar's
registers later. In the stage, after the first repair and the setup
repair (240 cells resized, 189 of them to a faster threshold voltage),
hold read -131.7 ps, and the hold round counted 6,348 endpoints below its
20 ps margin (``ROUTE_HOLD_MARGIN``), for which it inserted 6,142 delay
cells. As far as these figures trace it, the routed clock against the tree's
estimate sets the hold round's size, and the hold round's cells are a
third of the cells in the window where its incremental route and the slew
round's then end congested. Neither a mend of the tree against the routed
clock nor a smaller margin has been run.

Why the ECO trial of run P25 did not converge
=============================================

Run P25's trial of the ECO stage's repairs (``ECO_REPAIR = 1``) ran the
stage script as it stood at commits 82a1806 and 8db7671, which extracted
the routed top in the same session before repairing
(``extract_parasitics`` on the open database). Extraction drops the
detailed route's patches from every wire (run P25's sign-off found no
wire with a patch and 36,922 M2 minimum-area misses after it). The
detailed router reads the kept wires as existing routes, and in its first
passes it keeps them and reports every violation in each tile, kept
wires included (OpenROAD's detailed router, ``FlexDR::main`` and
``io::Parser::updateNetRouting``, read in its source). Its count grew with
the share of the die that its first pass had covered (439,746 at 20%,
1,580,742 at 40%, 2,156,680 at 60%), as patches missing on every wire of
the die would make it. Commit 162cbf7 moved that extraction into a
session of its own, whose SPEF the stage reads, so the repaired database
keeps its patches. This is an explanation from the script and the
router's source; the stage's repair branch has not run since that commit.
