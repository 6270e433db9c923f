======================================================================
P9's sign-off run; the scan gates in front of the partitions; P10, P11
======================================================================

This record covers the top's first sign-off run (run P9's routed
database), the configuration entries and design changes that it called
for, the detailed route of run P10 and the start of run P11. Figures from
sign-off name the run and the output folder; figures from the flow are
the flow's own reports.

Sign-off of run P9
==================

``signoff run signoff/rdc_top.toml -j 6`` in the second checkout that
holds run P9 (commit 86713c1 with the sign-off configuration of commit
30ff730), on run P9's routed database and GDS, which were built against
run P6's partition views. The machine was shared with run P10's detailed
route (23 to 28 GB); the run was stopped by the project's memory guard
after 4,000 s, when less than 1.5 GB was left, with every check up to
``power`` ended. The remaining checks ran again with ``--only`` in an
output folder of their own (``rdc_top.b``, two jobs; DRC and IR after
it in ``rdc_top.c``).

Configuration entries added before the run (``signoff/rdc_top.toml``):

- ``[[allow]]`` unread inputs ``apb_paddr[1:0]``: the interface
  specification makes the registers word aligned and requires the two
  bits to be 0.
- ``[[crossing]]`` entries: ``apb_presetn`` and ``rst_n`` as resets into
  their synchronizers; the APB handshake toggles ``u_apb.request`` and
  ``u_apb.acknowledge`` as synchronizers; each side's running state
  (``u_reset.apb_rst_n``, ``u_reset.run``) as synchronizers, the APB one
  cleared by ``apb_presetn``; the held transfer (``u_apb.transfer_*``,
  ``u_apb.page``) and the held answer (``u_apb.answer_*``) as qualified
  data; the seven bits of each partition's ``cfg_rdata`` that the
  partition ties low as static (its timing view gives them no clock).
- The partitions' scan inputs were first listed under ``[[inserted]]``
  ports; the command refused that (``u_chan*/scan_in* matches no port of
  the final netlist``: the key takes the top's ports only), and the entry
  was taken out again.

Verdicts (first run, folder ``signoff/rdc_top``)::

    PASS  lock, coverage, size, design, bench, gatesim (24 of 24),
          mutants, placement (4 of 4)
    N/A   rebuilt, frozen; antenna (the kit has no antenna rules)
    PASS  structure, grid, lvs, crossings, power (each failed only on
          its stale pending row, which is removed)
    OPEN  equiv, rtl (see below)

``equiv`` and ``rtl`` (again in ``rdc_top.equiv``): 32 of 3,216 macro
inputs differ, each partition's ``scan_in[0..7]``. The RTL ties them low;
the scan stage drove them from the last top flop of each chain. ``rtl``
also lists 29 registers as undecided (``u_client_in`` channel steering,
``u_return*`` want and free flags), which the command decides by random
runs only when nothing else differs.

Second run (``--only timing,macros,routing,levels,goals,faults -j 2``,
folder ``signoff/rdc_top.b``)::

    PASS  sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3)
    PASS  macros, routing, corners, parasitics (each failed only on its
          stale pending row, which is removed)
    OPEN  slack        32 of 42 items passed
    OPEN  clocks       11 of 16 items passed
    OPEN  electrical    6 of 13 items passed
    OPEN  levels       rdc_chan: no run of its own has judged this GDS
    ERROR goals        the bench figures come from the bench check, which
                       this partial run left out (run again with it in
                       rdc_top.c)
    N/A   faults       no [[fault]] is listed
    figures: wire_length_um=1.6702e+06 setup_slack_ns=-0.38859
             hold_slack_ns=-0.29561 timed_endpoints=43888

Slack (functional mode; shift mode holds the same hold misses)::

    setup  SS  -388.6 ps  u_return2/stage3_sector -> u_return0/g_entry[18].staged[1]   1,599 of 20,066
    setup  TT   -43.8 ps                                                                  218
    output SS  -193.4 ps  u_xbar/cl_rsp_tag[26] -> cl_rsp_tag[26]                        11 of 1,871
    hold   SS  -295.5 ps  u_return2/ret_free_entry[5] -> u_xbar/g_port[2].hold_tag[2]/SI 2,215
    hold   FF  -295.6 ps  (same path)                                                  3,984

Run P9 carries run P8's tree, which had no timing repair after it and
whose delay-buffer sharing run P10's tree stage removed; the hold misses
are clock skew between the return engines' and the crossbar's branches.

Clocks: port-register skew 276 ps at SS against 62.5 ps
(``u_xbar/cl_rsp_tag[21]`` clocked at 1,049 ps against a mean of 773 ps;
561 of 4,046 port registers over), clock slew 437 ps at TT on
``u_xbar/g_port[2].hold_data[145]/CLK`` (66 pins over 60 ps).

Electrical: 1,007 pins over the 320 ps slew limit at SS, worst 1.745 ns
at ``u_xbar/_08394_/A``, and 33 ports that meet logic with no buffer
(``apb_penable``, ``apb_presetn``, ``apb_psel``, ``apb_pwdata[29]`` ...).

The slew misses were traced in run P9's layout: ``u_xbar/_08394_`` is the
inverter that gives port 2's ``hold_data[38]`` register its true output
(the scan flop has only QN), placed at the north port (324.6, 273.2 um);
the register sits in the south strip and its wire buffer at (325.3,
108.8 um), just south of partition 2. Its routed wire (final DEF) runs
south to y = 15 um, about 100 um east, north through the channel between
partitions 2 and 3 on M2 to M4, and back west along the north strip,
instead of north over partition 2 on M7, as the plan has the crossbar's
output run. On run P10's global route, only 193 of the 1,088 nets with
pins both south and north of the partition row have an M7 guide over a
partition; the rest pass through the 11.66 um channels on M3 and M5.
Partition 2 carries 5.3% of its area in the top's M7 straps, and the
partition's abstract has no M7 obstruction, so M7 over the partitions is
free. Trials on run P10's tree database (scratch sessions, not
committed): the global route alone gave 193 of 1,088; with the wire
buffers removed and ``repair_design -max_wire_length 400`` before it
(the resizer removed every buffer, 34,882, so this trial is not
comparable in timing), 162 of 1,088, so the wire buffers in the channels
are not the cause. A third trial lowered the channels' M3 and M5 capacity to a
fifth (``set_global_routing_region_adjustment`` 0.8 on the three
channels): 433 of 1,088 then cross over a partition on M7, but the total
wirelength grew from 1,733,322 to 1,852,986 um and the worst estimated
slew stayed at 1.56 ns (``u_xbar/hold35983/A``), so the nets pushed out of
the channels went further round instead of over. Neither setting is
taken into the flow; the next step is to find why the router prefers a
detour to a straight M7 column over the partition (its 2-D capacity
there is M7's alone), or to give these nets a path it must take.

Third run (``--only drc,ir,bench,goals -j 4``, folder
``signoff/rdc_top.c``)::

    PASS  bench        16 of 16
    OPEN  ir           drop/VDD 1.7004 % (at most 1.7), 11.9 mV at
                       u_xbar/delaybuf_67_clk (309.5, 80.2 um)
                       drop/VSS 20.986 % (at most 1.7), 147 mV at
                       clkbuf_4_7__f_u_return3/record_clk (360.3, 111.2 um)

The ground drop of 21% is local to a spot just south of partition 2,
where the south strip's rails meet the partition's halo; it is not yet
traced. DRC and goals had not ended at landing: 55 of the DRC's 320
windows had ended, each with markers, all outside the partitions
(counts over those windows: V5.M6.AUX.2 32,638, V4.M5.AUX.2 9,554,
M4.S.5 9,508, V2.M3.AUX.2 4,807, V7.M8.AUX.2 4,389, V6.M7.AUX.2 3,528,
LIG.S.4-5 2,675). V5.M6.AUX.2 is "V5 must exactly be the same width as M6
along the direction perpendicular to the M6 length"; V7.M8 can only be
the top's power vias, since M8 carries only power. The partition's own
DRC (run P8) passed on its 36 windows with the same M5 and M6 straps, so
the cause is in what the top adds; it is not yet traced.

Scan shift of run P9's final netlists (``make scan-rdc_top`` with run
P6's partition netlist and the scan stage's chain lists; Verilator, zero
delay)::

    chain 0..2, 4..6: 3,595 flops, inverted, 261 bits checked, 0 errors
    chain 3, 7:       3,599 flops, inverted, 257 bits checked, 0 errors
    chain 8:             83 flops, inverted, 3,773 bits checked, 0 errors
    SCAN PASS: 9 chains

Flat timing of run P9 (``make timing-flat`` with run P6's partition
netlist and parasitics, the views P9 was built against)::

    mode   corner   setup_wns    setup_tns  failing   hold_wns     hold_tns  failing wires
    func   slow        -388.6    -305463.1     1596     -295.5     -80474.0     2222 spef
    func   fast           3.4          0.0        0     -295.6    -171653.4     4150 spef
    shift  slow         304.4          0.0        0     -120.2       -227.9        9 spef
    shift  fast         647.8          0.0        0     -115.3      -1726.9       57 spef

The functional figures match the sign-off run's top-level figures; the
shift-mode hold misses (9 at slow, 57 at fast, worst -115.3 ps into
``u_reset/core_stage`` SI and ``u_return0/beat_valid``) are not shown by
the sign-off run, which times shift mode with the partition's Liberty
view rather than its netlist. The make target fails on these figures, as
it should.


Scan gates in front of the partitions
=====================================

So that functional mode gives each partition the RTL's inputs, the scan
stage (``flow/scan.py``) now puts an AND gate with the scan enable
(``AND2x2_ASAP7_75t_R``, named ``scan_gate_<partition>_<chain>``) at each
partition scan input: 32 gates. In shift the chain passes; in functional
mode the input is 0, as in the RTL, and no functional register's toggling
reaches a partition's chains. The top's functional constraints hold the
32 partition inputs at 0 with the enable, since the timer does not carry
the enable's constant through the gate (trial on the gated scan database:
``check_setup`` listed the 32 inputs as unconstrained endpoints, and
``sta::pin_sim_logic_value`` gave X at the gate output with 0 at its
enable); the global route frees and holds them with the enable, so that
hold repair sees the shift links into the partitions.

The chain tracers follow the gate only when its other input is the scan
enable or a buffered copy of it:

- ``tb/scan/chains.py`` on the gated scan database's netlist: 9 chains
  (3,595 or 3,599 flops through the partitions, 83 on ``apb_pclk``).
  With one gate's enable input moved to ``test_mode``, it fails:
  ``error: rdc_top chain 3 ends nowhere after u_chan2/...``.
- ``flow/check_floorplan.py`` on the same database: ``PASS scan chains,
  9 chains``. With a gate's enable moved to ``test_mode`` (the new
  self-test case ``scan_gate`` in ``checks/selftest.py``, which reads the
  placed top and so needs a top placed with gates): ``FAIL scan chains
  ... chain 0: chain stops before its scan output``.
- The tree stage's chain ordering (``flow/rdc_top/cts.tcl``) ends a
  chain's top part at the gate.

Global-route timing repair again
================================

``ROUTE_REPAIR_TIMING = 1`` for the top. Run P10's global route, timed
with the test ports free, showed -2,841 ps from the ``scan_en`` port
through its buffer tree into an APB register; setup is now repaired with
the test ports and the partitions' scan inputs held at 0, and hold with
them free.

Run P10's detailed route
========================

``make top-detail_route NUM_THREADS=8`` in the main build from P10's
global-route database (no overflow), from 12:59::

    pass 0: 36,069 (1 h 7 min, peak 25.0 GB)
    pass 1:  9,674

It was stopped during pass 2 at 15:48, after 2 h 49 min: with run P9's
sign-off run beside it the machine ran below 1.5 GB free several times
(the project's memory guard stopped the first sign-off run and run P11's
placement twice), and run P11 supersedes it: P10's tree has no scan gates,
no port buffers and no timing repair at global route.

Run P11
=======

The top from global placement with the scan gates, the partitions' scan
inputs held in the functional constraints and the global route's timing
repair, in a third checkout with its own build folder (partition files
copied from the main build, so that no partition stage reran), ``make
top-global_route NUM_THREADS=4``. Its placement was stopped twice: once
by the check in ``flow/place.tcl`` (the 32 unconstrained partition scan
inputs above), and three times by the memory guard while P9's sign-off
and P10's route held the machine. It ran again from 15:48 (placement,
then the tree stage from 15:53, which took 2 h 12 min in run P10); at
18:42 its tree stage had ended (2 h 49 min, four threads beside other
runs) with the same figures as run P10's tree: setup -94.2 ps (TNS
-1,086.8 ps, u_chan0/ret_read_entry), hold -68.6 ps after 18,119 hold
buffers (5,523 endpoints found, 5,521 in P10), so the scan gates and
the held partition inputs left the tree and its repairs as they were.
Its global route (with timing repair) was running at landing. Its global route buffers bare
ports before the first route (273 ports on run P10's placement in a
scratch session) and keeps those buffers from the repairs.
