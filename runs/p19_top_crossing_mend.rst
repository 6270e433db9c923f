==========================================================================
P19: the top laid out again with the APB crossing's mend
==========================================================================

Run P19 lays ``rdc_top`` out again from synthesis after the APB crossing's
mend (run B3), with the flow whose scan-flop swap and stitch leave the
synchronizer flops out. It ran ``make top-eco CHAN_VIEW_SOURCE=delivered
NUM_THREADS=8`` from an empty build folder, against the partition's
delivered views, beside a rebuild of the partition on six threads.

Its netlist was synthesized before the last two RTL edits of commit 35dd983:
the core side then toggled ``acknowledge`` only for a pending request, and
``start`` was not yet gated by ``apb_rst_n``. Both edits change a few gates in
``rdc_apb`` and no path of this record, but the layout does not match the
RTL on main, so it serves as a timing run and is not signed off. Run P19b
starts the same flow from commit 35dd983.

Scan and synchronizers
======================

The floorplan stage swapped 8,631 flops to ``SDFHx1``, against 8,635 with
the flow of commit 40e1330: the four flops of the request and acknowledge
synchronizers stay plain, as do the four of the running-state
synchronizers, which lost their clear. Chain 8 (``apb_pclk``) holds 81
flops. The floorplan check finds 12 synchronizer flops by structure on the
placed top, none a scan flop or on a chain, and its self-tests pass 12 of
12, the new case (a synchronizer's output moved onto a chain) included::

    PASS  synchronizer flops           12 found (planned 12), 0 scan flops or on a chain []

On the floorplan of commit 40e1330 the same check fails::

    FAIL  synchronizer flops           12 found (planned 12), 4 scan flops or on a chain
          ['u_apb/acknowledge_apb$_DFF_P_', 'u_apb/request_core$_DFF_P_',
           'u_apb/u_acknowledge_sync.meta$_DFF_P_', 'u_apb/u_request_sync.meta$_DFF_P_']

The sign-off crossing and structure checks pass on the placed top with the
new crossing entries (9 of 9 and 7 of 7), read from a scratch copy of the
configuration that points at the placed database.

Timing
======

The table gives the flow's own figures, with placement parasitics up to
the tree stage and the route's parasitics after it.

=========================================  =========  =========  =========
Figure                                     P18b       P18c       P19
=========================================  =========  =========  =========
Synthesized cells                          42,443     42,490     42,712
Setup after placement (ps)                 n/a        n/a        +2.5
Setup at the tree stage, functional (ps)   -55.7      -17.8      -3.8
Failing endpoints at the tree stage        252        70         17
Hold buffers at the tree stage             11,198     13,802     12,016
Setup before the route's repair (ps)       -133.0     -295.3     -146.1
Setup after the route's repair (ps)        -86.7      n/a        -109.6
Failing endpoints after it                 48         n/a        571
Total negative slack after it (ps)         -975       n/a        -22,770
=========================================  =========  =========  =========

At the tree stage every failing endpoint is a ``listed`` flag of
``u_return0``, behind the request and grant loop, and the token path into
``ret_read_entry`` meets (+4.5 ps at ``u_chan0/ret_read_entry[2]``). The
first global route had no overflow (1,627,031 um of wire, 17.8% of the
resources). Before the route's setup repair the worst endpoint was
``u_return0/g_entry[3].owed[1][3]`` over 788 endpoints, again in the
request and grant loop; the token register's input, which led run P18c at
-295.3 ps, is not among the worst.

The setup repair's first and last lines, with the columns iteration,
removed, resized, inserted, cloned, pin swaps, area, WNS, TNS, endpoint TNS,
failing endpoints and worst endpoint::

       0* | 0 | 0   | 0  | 0 | 0  | +0.0% | -146.077 | -11732.2 | -47542.2 | 788 | u_return0/g_entry\[3\].owed\[1\]\[3\]$_SDFFE_PP1P_/D
    final | 2 | 319 | 24 | 3 | 34 | +0.0% | -109.647 | -11209.3 | -22770.2 | 571 | u_return0/g_entry\[5\].listed\[1\]$_SDFF_PN0_/D

After the repair the worst endpoints are still the entry flags of
``u_return0`` behind the request and grant loop. The token registers were
kept on main until a route's figure after repair beat run P18b's -86.7 ps,
and run P19, which has them, reads -109.6 ps. Its worst path is not the
token path, which P18b's was, so the figure favours taking the registers
out again without proving that they cause the loss: the two runs differ in
placement as well. The loop itself (a partition's ``wl_record``, the
engine's request, the crossbar's arbitration over the channels and
another engine's entry flags) is the path to fix next in either case.

The hold repair that follows found 13,702 endpoints inside its 40 ps
margin (run P18: 13,041) and inserted 13,869 buffers, leaving -44.1 ps
(RSZ-0064 on ``u_reset/core_stage``, whose scan enable the repair sees
free). The incremental routes after it ended with congestion (GRT-0115), as
on runs P17 and P18, and the design area grew to 83,814 um2. The stage's
closing report, with the test ports free, reads::

    worst slack max -2909.6
    worst slack min -278.1

The setup figure is ``scan_en`` into ``u_return3/beat_data[252]``, which
sign-off holds by case analysis. The hold figure runs from ``u_chan2``'s
``wl_entry[3]`` into ``u_return2/ret_free_entry[3]``, whose clock arrives
at 1,020.4 ps against 228.0 ps at the partition's clock pin: the engine's
clock branch on the route's parasitics, the cause already seen on runs P15
and P18b, now larger. It was not traced further in this run.

The detailed route that the command starts next was stopped at its start,
since the layout does not match the RTL on main and run P19b follows.

Run P19b
========

Run P19b runs the same command from commit 35dd983 in a build folder of its
own, beside run P19, so that the top gets a layout of the RTL on main. Its
netlist has 42,304 cells. The flow's tree stage read setup -20.1 ps and hold
+9.5 ps after 13,491 hold buffers (design area 82,083 um2), and the run was
in its global route when this was written. Its placement is pictured in
``img/rdc_top_p19b_placed.png`` (made by ``flow/picture.py``).

Not run
=======

- The detailed route, ECO stage and sign-off: the layout predates the last
  two RTL edits, and the route's setup is not yet met.
- The partition rebuilt beside it (same RTL and flow as its signed-off
  runs) had not finished when this was written.
