==========================================================================
P18: registers in the return engine's pick, judged at the global route
==========================================================================

Runs P16 and P17 stopped at the top's global route, 117.7 ps short after
the setup repair. Their worst path ran from ``u_return0/stage3_sector``
through the engine's busy flags and round-robin pick into the partition's
``ret_read_entry`` pin, with no register between. Run P18 makes three RTL
changes after freeze, each with its reason in the specification's RTL
freeze table, and none of them changes any cycle's behaviour:

- P18: the busy flags are registered one cycle ahead, from the values
  that the engine's stages and the partition's list register take on the
  next edge (commit b1d949d);
- P18b: the pick is formed one-hot by a prefix OR and encoded from it, so
  the busy flags need no decoder behind it (commit 04ba6ce);
- P18c: each engine registers the port tokens from the crossbar's next
  grant state, so its pick starts from registers beside it (commit 17f42e0).

Each ran from synthesis to the global route in its own checkout and build
folder, side by side on eight threads each, against the partition's
delivered views (``make top-global_route CHAN_VIEW_SOURCE=delivered
NUM_THREADS=8``). The partition is unchanged and keeps its sign-off.

Checks of the RTL
=================

All three pass the bench (16 of 16 runs, with the same figures as before:
return latency 7 cycles, 102.4 GB/s), coverage (3 of 3) and mutants (2 of
2) in ``signoff run signoff/rdc_top.toml --only``. Two assertions were
added, and each failed the bench when given a wrong reference: the busy
flags against the stages (a stage-3 sector inverted, 3 runs failed) and the
engines' tokens against the crossbar's registers (the starving test off by
one count, 9 runs failed). ``make formal-pick`` proves the one-hot pick
equal to the priority chain by induction over every register (4,847
equivalence points), and fails with 6 unproven points when the prefix is
shifted by two.

Synthesis
=========

The top's synthesized netlist, without the partitions, is given below.

=========================  ============  ==============
Netlist                    Cells         Area (um2)
=========================  ============  ==============
P17's RTL (98a830f)        40,871        17,614
P18                        42,243        17,796
P18b                       42,443        17,776
P18c                       42,490        17,781
=========================  ============  ==============

The busy flags add 512 flops over the four engines.

Tree stage
==========

The tree stage's figures below were read again from its database with the
flow's settings (functional constraints, M5 clock wires, placement
parasitics), so that the three runs compare alike. The stage's own report
also times the scan inputs, and its worst figure is a scan link (see
below).

=========================================  =========  =========  =========
Figure                                     P18        P18b       P18c
=========================================  =========  =========  =========
Worst functional setup (ps)                -57.6      -55.7      -17.8
Failing functional endpoints               138        252        70
Token path into ``ret_read_entry`` (ps)    -57.6      -55.7      +10.0
Busy loop through the pick (ps)            +1.2       +77.3      +65.9
Hold buffers                               9,650      11,198     13,802
Design area (um2)                          81,913     82,054     82,152
=========================================  =========  =========  =========

Run P17's tree stage read -1.6 ps with the scan links included, so the
tree stage alone does not rank these runs against it. In every run the
worst path left after P18c is the request and grant loop: a partition's
``wl_record`` output (567.8 ps after the clock at the partition's pin),
the engine's request, the crossbar's arbitration across the channels and
another engine's entry flags (-11.7 ps into ``u_return0``'s
``g_entry[30].staged[0]`` on run P18c).

Two earlier readings of the same databases, made without the M5 clock
wires, gave -44.2 ps for the busy loop and -148.1 ps for the token path;
commits 04ba6ce and 17f42e0 quote them, and the specification quotes the
figures above.

Global route
============

Every first route ended with no overflow (P18: 1,653,103 um of wire, P18b
1,630,337 um, P18c 1,704,921 um), after 15, 10 and 16 extra iterations. The
table gives the stage's figures on the route's parasitics, with the
functional constraints for setup.

=========================================  =========  =========  =========  =========
Figure                                     P17        P18        P18b       P18c
=========================================  =========  =========  =========  =========
Setup before the setup repair (ps)         -172.9     -221.3     -133.0     -295.3
Setup after the setup repair (ps)          -117.7     -89.9      -86.7      n/a
Failing endpoints after it                 n/a        875        48         n/a
Total negative slack after it (ps)         n/a        -25,001    -975       n/a
=========================================  =========  =========  =========  =========

The setup repair's first and last lines on runs P18 and P18b, with the
columns iteration, WNS, endpoint TNS, failing endpoints and worst endpoint::

       0* |  -221.274 |  -125019.7 |   1489 | u_return3/g_entry\[26\].owed\[1\]\[1\]$_SDFFE_PP1P_/D
    final |   -89.890 |   -25001.3 |    875 | u_return3/g_entry\[16\].staged\[1\]$_SDFF_PN0_/D

       0* |  -133.043 |   -56582.2 |    860 | u_return1/g_entry\[26\].owed\[0\]\[2\]$_SDFFE_PP1P_/D
    final |   -86.725 |     -975.1 |     48 | u_chan3/ret_read_entry[3]

On run P18 the worst endpoints after the repair are the entry flags behind
the request and grant loop (``u_return3/g_entry[16].staged[1]``), and on
run P18b the token path into ``ret_read_entry`` that run P18c takes off.

The hold repair that follows found 13,041 endpoints inside its 40 ps
margin on run P18 and inserted 6,788 buffers (run P17: 102), and the
incremental routes after it ended with congestion (GRT-0115), as on run
P17. The stage's closing report reads hold -138.1 ps with the test ports
free (run P17: -91.1 ps), and setup -3,382 ps on ``scan_en``, whose slew
repair built a chain of about 60 buffers across the die. Sign-off holds
``scan_en`` by case analysis in both modes, so that figure is no setup
miss, but the chain is long and its slew and the hold buffers' cause were
not traced further in this run.

Run P18b's hold repair stopped on ``u_reset/core_stage`` (RSZ-0064, -73.0
ps) after 112 buffers, and its closing report reads hold -210.2 ps with
the test ports free, from ``u_return0/record_include[4]`` into
``u_xbar/g_port[1].hold_include[0]``: the crossbar's clock branch on
routed wires, as in runs P15 and P17. That hold is left to the ECO stage's
repair on the routed database.

Run P18c's global route was still in its setup repair when this record
was written. Before that repair it read -295.3 ps over 1,540 endpoints,
worst at ``u_return3/token[3]``'s D input: the token register takes the
crossbar's next grant state, which follows the arbitration, and so the
wire between the crossbar and the engine now lies behind the arbitration
instead of in front of the pick. Judged at the tree stage, run P18c is the
best of the three (-17.8 ps), and its RTL is the one on main, but on the
route's parasitics it starts 162 ps worse than run P18b. Whether the token
register stays is decided by run P18c's figure after its repair; if it
does not beat run P18b's -86.7 ps, the register should come out again.


Scan links from the ports
=========================

The tree stage orders each chain by falling clock arrival and starts from
the latest group of flops. Where that group lies far from the chain's
scan input, the first link is a long unbuffered net from the port: the
tree stage reported -423.4 ps at ``u_return3/record_tag[130]/SI`` on run
P18 and -724.0 ps at ``u_sched_out/g_queue[14].second_q[5]/SI`` on run
P18c, with slews over 2 ns. The global route's slew repair buffers these
nets, and they are not among its worst paths, but the ordering should
start at the group nearest to the port. Not changed yet.

Not run
=======

- The detailed route, ECO stage and sign-off of any of the three runs.
- The partition was not rebuilt; its delivered views stand.
