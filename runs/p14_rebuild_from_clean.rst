=====================================================================
P14: both levels rebuilt from an empty build folder
=====================================================================

Run P14 starts from an empty build folder: none of the databases of runs
P8 to P13 was at hand, so every stage of both levels ran again from the
committed files. The partition ran with the flow of commit cc8fd7e (its
stages are the same in commit e59a2f2), the top with the flow of commit
e59a2f2, which changes two things against run P13: the client output
registers named ``g_port[p].client_*`` join their port's north fence, and
the top's global route repairs hold on placement parasitics inside one
incremental route (both below). Figures are the flow's own reports unless
a line names a sign-off run.

Partition
=========

``make chan-gds chan-views chan-final_check NUM_THREADS=14`` (08:33 to
10:38, 2 h 5 min for synthesis to the ECO's routed database):

=====================================  ==============  ==============
Figure                                 Run P8          Run P14
=====================================  ==============  ==============
Placement, setup (estimate)            +0.8 ps (P3)    +0.8 ps
Tree stage, hold (estimate)            +14.1 ps (P5)   +14.1 ps
Global route, setup and hold           +9.8, +13.9 ps  +9.8, +13.9 ps
                                       (P5)
Detailed route                         0 violations    0 violations
                                                       (44 min)
ECO: extracted before it               -7.3, +2.8 ps   -7.3, +2.8 ps
ECO: ties split, ports buffered        511, 34 (E1)    511, 19
ECO: reroute of the whole block        0 violations    0 violations
                                                       (32 min)
=====================================  ==============  ==============

Run P8's column holds its first ECO round, made with the ECO script of
that time; its second round's figures are not in its record. Run P14's
single ECO stage, with the current script, buffered 19 ports. The floorplan check fails as before on the routed
utilization (61.0% against the 60% that it allows; listed in the README
and ``signoff/pending``), so ``make`` stops after the views and the GDS.

Sign-off, ``signoff run signoff/rdc_chan.toml -j 3`` (10:43 to 11:09):
**SIGNOFF PASS**, 28 checks passed (run P8: 27; the record check now
compares the 15 figures of ``runs/signoff.csv``, and all 15 agree). Setup
+19.534 ps and hold +6.724 ps at the slow corner, the same as run P8's;
hold +8.92 ps at the fast corner; port-register skew 51.4 ps; worst slew
within the limit; IR drop 0.70%; DRC, LVS and routing clean. The partition
therefore rebuilds from the committed files to the same signed-off result.

Top
===

``make top-gds top-final_check NUM_THREADS=12`` from 10:42 (placement done
at 10:57), against the
partition views above. Fences: 269 cells in each port's north fence (one
more than run P13: the one-bit ``client_sector`` register, which
synthesis names after the slice rather than after ``cl_rsp_sector``).
Placement: setup -0.1 ps on placement estimates, design area
80,647 um2 (52%).

Global route: hold on placement parasitics
==========================================

Run P13's hold repair on the route's own parasitics took 3 h 40 min: the
router rerouted each buffer's nets as the buffer went in. The top's global
route now repairs hold with placement parasitics while the router only
collects the changed nets, then legalises and routes them once
(``ROUTE_HOLD_MARGIN``, 40 ps). Two scratch trials on run P14's partition
tree database (one thread, outside the flow; scripts not committed):

- Placement parasitics inside one incremental route, 40 ps margin: hold
  on the route's parasitics from -4.8 ps to +13.7 ps, 4,014 buffers,
  43 min in all; the guides after the one incremental route covered
  every one of the 73,508 routable nets.
- The route's parasitics written to SPEF and read back, with the
  changed nets on placement estimates: the reader could not place
  thousands of nodes (STA-1652 on nets that share their name with a
  delay buffer, such as ``u_lookup_in/clock_delay10350``), so the
  parasitics it timed were not the route's. Stopped and not used.

The first form is in the flow. The margin comes from the first trial: the
route read about 26 ps less hold than the placement estimate there.

Delivered partition views
=========================

From an empty build folder the top cannot start until the partition has
reached its ECO database (2 h 5 min here), and the whole chain of both
levels to a routed top is longer than a working day on this machine. The
partition views of run P14 are therefore committed in ``views/rdc_chan``
as the partition's hand-off views, and ``CHAN_VIEW_SOURCE=delivered``
copies them into the build folder, so that the top starts at once and the
partition is rebuilt beside it. The top's stages hash the views' content,
so run P14's top (built against views written from the partition) and a
top built against the delivered copies share their stages.

``make chan-views-check`` writes the views from the partition's last stage
and compares them byte for byte with the delivered ones: on run P14 all
four agree. Given a copy of the delivered folder with the abstract's size
changed by 0.01 um and the fast view removed
(``DELIVERED_VIEWS=<copy>``), it reported both and failed. A scratch
build folder with ``CHAN_VIEW_SOURCE=delivered`` took the views by copy,
and ``make -n top-cts`` there listed no stage of the partition.

``make signoff`` now runs both levels' floorplan checks with ``-k`` inside
its recipe, so that the partition's known utilization miss no longer
stops it before the top, and runs ``make chan-views-check``.

Top: tree stage and global route
================================

Tree stage (10:57 to 11:25): the taps' registers at 475.3 and
467.8 ps, three delay buffers at the root, the partitions' clock pins at
228 to 259 ps; setup -288.8 ps before repair (worst at
``u_chan0/ret_read_entry[2]``; run P13: -174.0 ps), +1.1 ps after it;
hold +6.6 ps after 9,671 hold buffers (run P13: 9,519); design area
81,728 um2 (53%).

Global route, first start (stopped): 37 ports buffered and 627 buffers
in 87 nets on placement parasitics, then a first route with no overflow
on any layer (1,644,941 um; M7 at 6.45% of its resources), hold -238.6 ps
on the route with the test ports free. Repair on the route's parasitics:
839 slew misses, 1,270 buffers in 834 nets. Setup with the test ports at
their functional values: -145.8 ps over 869 endpoints before the repair,
**-28.9 ps** after it, 13 endpoints left (run P13: -54.4 ps, 373 left),
worst at ``u_chan3/ret_read_entry[4]``.

The hold repair then read -273.6 ps on placement parasitics, with 14,280
endpoints under its 40 ps margin, where the tree stage had met hold. The
cause: the stages read the platform's setup file, which gives clock wires
51 ohm/um, and only the tree stage sets them to M5 (19 ohm/um). Read that
way, the tree stage's own database clocks ``u_return0``'s entry flags at
799 ps at the fast corner and shows -286.0 ps of hold from
``u_chan0/wl_entry[3]``; with M5 clock wires the same database reads
+6.6 ps in functional mode and -32.3 ps with the test ports free (from
``test_mode`` into ``u_reset/core_stage``). The repair would have buffered
paths that only the estimate made short, so the stage was stopped at
13:07 after 1 h 42 min, the hold repair's estimate now takes M5 clock
wires (commit cdb3058), and the stage started again at 13:10 from the tree
database. The partition trial of the hold repair above ran with the
platform's clock wires too; its figures stand for that form only.

Global route, second start (13:10 to 14:53): the same figures up to the
setup repair (first route 1,644,941 um with no overflow, 1,270 slew
buffers, setup -145.8 ps before and -28.9 ps after the setup repair).
Hold repair on placement parasitics with M5 clock wires: -36.8 ps before
it, 12,658 endpoints under the 40 ps margin; it inserted 30 buffers and
stopped with RSZ-0064 (not every check within its margin), -25.8 ps
after it (worst at ``u_apb/cfg_addr[4]``'s scan input). After the one
incremental route, on the route's parasitics with the test ports free:
hold -124.6 ps (TNS -5,763 ps), worst from ``u_return1/record_tag[77]``
into ``u_xbar/g_port[1].hold_tag[37]``, whose clock arrives 595 ps
against the launch's 312 ps at the fast corner: the tree's branches,
even on the tree stage's M5 estimates, come apart by about 280 ps on the
route's parasitics, as run P10's record found for its tree. Setup with
the test ports free reads -3,067 ps (the scan enable's paths at the
functional period, which shift mode times at its own). The stage's
closing report lists 368 pins over the slew limit (worst 938 ps at
``u_xbar/_10338_/C``) and 7 over the capacitance limit, after the last
incremental route. Design area 83,462 um2 (54%).

So the hold that the route sees is the tree's skew on routed clock wires,
which neither hold repair on estimates can see; a hold repair on the
routed database's extracted parasitics (an ECO stage of the top, which
the flow does not yet have) or a tree evened on the route's clock
parasitics is needed. The detailed route started at 15:05 (12 threads)
and will not end before the end of this working session.


Revision B: insertion points in revision A's netlist (probe)
=============================================================

The waiter cap is one more term in three places of the match unit's merge
decision: ``hit_open[q]``, ``want_new[q]`` and ``new_path[q][a]``
(revision B's patch). A functional ECO on revision A's routed partition
needs nets there to gate. A scratch probe (Yosys and Python, outside the
flow, not committed) simulated revision A's synthesized ``rdc_match``
(run P14's ``synth.v``, cells read with their Liberty functions; the later
stages only resize, buffer and clone its cells) and the RTL ``rdc_match``
with those signals kept, on 512 random values of every input and register
(2,289 of 2,290 registers paired by name), and looked for cell pins whose
net carries an equal or inverted value. Every non-constant bit of the
three signals has at least one: ``hit_open`` 1 to 8 nets a bit,
``want_new`` 2 to 4, ``new_path`` 1 to 5 (for example ``u_match/_43243_``
carries the inverse of ``hit_open[1]``, ``u_match/_29133_`` carries
``new_path[2]``), and so do the cap's inputs ``earlier_same`` and
``view_total``. The cap can therefore be added by gating those nets (every
net that carries one of the functions) with new logic.

The probe's first version took the ASAP7 flop's internal state (the
Liberty ``ff`` group holds the complement, ``next_state : "!D"``) as the
register's value, complemented every register against the RTL, and found
none of these nets; the commit before this section said so, wrongly.
With the polarity corrected, the registers' own nets (``match_valid``,
the order bits) still pair, and the three signals pair as above.

The same simulation of revision B's synthesized ``rdc_match`` (the patched
RTL through the flow's synthesis script) against revision A's shows why a
patch must gate these nets rather than swap whole cones: once a cap is
set, 1,343 registers get a different next state, and 10,820 of revision
B's cells hold a gate whose value no net of revision A carries. Revision
B's ECO is not done; the nets above are where it starts.

The same probe on the routed netlist of run P14 (``eco.v``, with its
buffers, clones and scan flops) finds the three signals there as well,
and also the match unit's ``open_total`` (each engine's waiter total plus
rank plus one, 19 of its 20 bits), the partition's write strobe of the
control word (``u_regs/_972_``, inverted) and the order and same-address
bits that the cap reads. A
patch module written from revision B's change, taking those nets as
inputs and giving the gated values as outputs, maps to 162 cells with
Yosys's default ABC script and to 190 with the flow's speed script,
before the four cap flops, their write and read-back logic and the
inverters that the nets' polarities need: about the whole 200-cell
allowance. The plan's estimate of 60 gates for the cap is low by a
factor of about three, as run T1 found; the ECO has little room for
timing repair on the match loop, which the cap lengthens.
