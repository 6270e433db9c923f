======================================================
B5: the return engine's grant register, on the benches
======================================================

Run B5 checks the return engine with the grant register of the RTL freeze
table's row P23 (``rtl/rdc_return.sv``, section "Grant register and
update"). The ports that the crossbar did not grant are registered with the
listed beat, and the delivery record and the free are written from that
register one cycle later, so a beat stays busy, and its entry allocated, one
cycle longer. The command was
``signoff run signoff/rdc_top.toml --only lock,design,bench,mutants,coverage -j 8``,
the top's part of ``make ci``.

Results
=======

Every item passes (SIGNOFF PARTIAL, since only these five checks ran)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

====================================  ================  ================
Figure                                Before   Run B5
====================================  ================  ================
Lookups per cycle (workload)          4.000             4.000
Bursts per cycle (workload)           4.000             4.000
Return data (workload)                102.40 GB/s       102.40 GB/s
Request latency                       9 cycles          9 cycles
Return latency                        7 cycles          7 cycles
Random test, seed 1                   55.59 GB/s        54.53 GB/s
Random test, seed 2 with stalls       n/a               55.45 GB/s
In-step test                          34.65 GB/s        36.14 GB/s
Lines covered                         100% (898)        100% (908)
Branches covered                      99.57% (230/231)  99.57% (232/233)
Mutants caught                        27 of 30          27 of 30
Control mutants caught                18 of 20          18 of 20
====================================  ================  ================

The busy flag assertion (the registered flags against the four stages)
holds in every bench run. The uncovered branch is the same one as before,
in ``rdc_apb`` (line 138).

The survivors are those of run B4, with the check's numbering moved by the
new lines::

    survivor 4 (all): rtl/rdc_match_alloc.sv:35: bit 0 of 'sum + 3'(bits[i])' inverted in 'seen == n', in the logic of u_chan0.u_match.u_alloc.fit_way (Yosys's $eq, pin B, bit 0 of 3)
    survivor 9 (all): rtl/rdc_xbar.sv:101: bit 1 of a constant inverted in 'holder == 2'(chan)', in the logic of u_xbar.g_port[3].g_chan[2].turn_done (Yosys's $eq, pin B, bit 1 of 2)
    survivor 27 (all): rtl/rdc_return.sv:176: u_client_in.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_return0.g_entry[7].owed
    survivor 103 (control): rtl/rdc_return.sv:306: 'staged0[beat_entry[INDEX_W-1:0]]' stuck at 0, in the logic of u_chan0.u_retire.ret_close_valid
    survivor 105 (control): rtl/rdc_return.sv:180: u_return3.g_entry[14].update_hit stuck at 1 as the condition of 'if (update_hit) begin', in the logic of u_return3.g_entry[14].listed

Run B4's reasons stand for survivors 4, 9, 27 and 103 (B4's 102), whose
logic the change does not touch. Survivor 105 (B4's 104) is the same fault
on the same flag; with the grant register the update that it forces comes
from the grant register's sector instead of the list register's. Its
effect was not traced again in this run.

The column Before is the same check on the RTL before the change (the
bench of run B4). By the RTL, the rates change with the longer busy time: a
beat that lost a port can be chosen again one cycle later than before, which
moves the order of later choices; this was not traced cycle by cycle. The in-step stream, where most beats lose their port, gains
(1.41 deliveries per cycle against 1.35); the first random test loses
1.9%. The specification binds neither figure.
