==================================================
P6: rdc_chan routed, first whole sign-off run, ECO
==================================================

Run P6 is ``make chan-detail_route NUM_THREADS=8`` on the P5 global route
(commit 787aef4's flow, with fill fixed), then ``make chan-gds chan-views``,
the whole ``signoff run signoff/rdc_chan.toml -j 6`` (signoff 1.6d) on that
layout, and the new scripted ECO stage (``flow/eco.tcl``, ``make chan-eco``)
on the routed database.

Detailed route and fill
=======================

Detailed routing ended with 0 violations again (398,047 um of wire, 681,906
vias; 108 minutes on 8 threads, with other runs beside it). Fill placed
157,136 fillers; ``routed.odb``, ``final.odb``, DEF, netlist and SPEF were
written, then the GDS (152 cells). Utilization is 61.0%, which the own
floorplan check fails (allowed 51 to 60%, since taps and repair may add 8
points to the 52% sizing): the hold buffers of P5 took the partition past the
allowance. The check stays as it is, and the miss is listed.

Partition views, each corner in a session of its own, from the routed
database and its SPEF:

=======  ======================  ====================
Corner   clk pin capacitance     max_clock_tree_path
=======  ======================  ====================
slow     15.4 fF                 349.8 ps
typical  15.8 fF                 285.3 ps
fast     16.3 fF                 250.5 ps
=======  ======================  ====================

First whole sign-off run
========================

Verdict ``SIGNOFF FAIL``. Nine checks passed outright (lock, coverage, size,
design, bench, exceptions, constrained, sdc, mutants). Most other checks
failed only because ``signoff/pending`` still listed rows with nothing failing
under them (gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, clocks): each of those
passed its own items. The run's own lines for what did fail::

    OPEN  structure    fail constant_output: 7 constant outputs not listed under [[allow]] ...: cfg_rdata[14], ...
                       fail unread_input: 8 unread inputs not listed under [[allow]] ...: cfg_wdata[14], ...
    OPEN  electrical   fail slew/func/SS: 497 pins over; worst u_match/_52464_/A 3.746 ns (at most 0.32)
                       fail port_buffers: 12 ports meet logic with no buffer or pad between: cfg_addr[1], ...
    OPEN  slack        fail setup/func/SS: -0.007254 ns (at least 0), u_lookup_in/head_addr[8]$_DFFE_PP_/QN
                       to u_match/view_count[0]$_SDFFCE_PP0P_/D; 1 of 11008 endpoints miss
    ERROR record       runs/signoff.csv has no row for rdc_chan

Figures of that run: hold slack +3.19 ps, power 42.35 mW, wire 398,050 um,
23,020 timed endpoints; DRC ran on 36 of the die's 169 windows (the
command's draw) with no judged marker; IR drop, LVS (metal traced to cell
pins, since the kit has no LVS deck) and antennas (the kit has no antenna
rules) passed.

Diagnosis
---------

- Slew: synthesis maps constants to one tie cell per module
  (``hilomap -singleton``). In ``u_match`` one ``TIELOx1`` drove 505 buffers
  on constant bits of ``entry_count``; no stage split it.
- Reserved bits: the BGMAP register packs four 6-bit fields on byte lanes;
  bits 6, 7, 14, 15, 22, 23, 30 and 31 are reserved (specification, register
  map) and read 0. They are now listed under ``[[allow]]`` with that reason.
- Port buffers: the flow never buffered ports, and 12 inputs meet a gate
  directly.
- Slack: the flow's own reports read +211.1 ps setup and -97.9 ps hold on the
  same layout. Two causes: the tech LEF gives the vias no resistance, so the
  flow's extraction took 681,906 vias as ideal, and ``extract_parasitics``
  alone left the timer on its estimates. With the platform's via
  resistances set on the cut layers and the SPEF read back, the ECO stage's
  first report read -7.3 ps setup and +2.8 ps hold, next to sign-off's
  -7.25 ps and +3.19 ps.

ECO stage
=========

``flow/eco.tcl`` (``make chan-eco``) runs on the filled database: the
platform's via resistances on the cut layers, extraction with the SPEF read
back, fillers removed, incremental global route, then the edits, detailed
placement, the changed nets' wires removed, detailed route, fill,
extraction and the files ``eco.odb``, ``eco.def``, ``eco.v`` and
``eco.spef``. Its edits and repairs in the last start::

    == routed, extracted with via resistance
    worst slack max -7.3     worst slack min 2.8
    tie cells split: 511 buffers replaced by tie cells
    ports buffered: 34
    Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
    No hold violations found.
    instances added, moved or changed: 872; wires removed: 1124

Its detailed route did not converge: the first pass reported 0 violations up
to 20%, then 881,358 at 30% and 1,439,899 at 60%, and the run was stopped
after 18 minutes. A trial copy of the stage in a scratch folder, with the
tie split left out (27 ports buffered, 19 cells swapped, 570 wires removed),
diverged the same way (886,787 violations at 30%), so the tie cells are not
the cause. The router may take every net as new while the old wires stand;
that was not confirmed. The stage stays in the
repository as a target of its own, outside the chain to the GDS, the views
and sign-off, so the tie, port and setup misses stay open.

Three earlier starts of the stage were stopped before routing: the first
had not read its SPEF back (it reported +211.1 ps and -97.9 ps, and put 271
hold buffers on scan inputs) and buffered 508 ports; the next two still
buffered 506 ports, since they counted the inverters behind the scan flops'
``QN`` outputs as logic.

=============================  ===================  ====================
Figure                         P5 (global route)    P6 (sign-off, final)
=============================  ===================  ====================
Setup WNS, slow (ps)           +9.8 (flow)          -7.25
Hold WNS, fast (ps)            +13.9 (flow)         +3.19
Utilization                    61%                  61.0%
Detailed-route violations      0 (lost in fill)     0
Power (mW, sign-off)           n/a                  42.35
=============================  ===================  ====================

Second whole sign-off run
=========================

The same layout, with the reserved bits under ``[[allow]]``, the pending list
cut to what fails, and ``--record`` (figures in ``runs/signoff.csv``)::

    SIGNOFF OPEN rdc_chan (not signed off): 25 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run: static IR drop 0.66% on VDD and 0.70% on VSS (limit
0.8%, with the M6 supply pins as ideal sources); DRC 0 judged violations on
the drawn windows (12,339 markers in rules that stock blocks break, not
judged); LVS by metal trace: 0 shorts, 0 of 59,241 nets open; gate-level
simulation of the synthesized and final netlists passed every test; clock
arrival 314 ps at the slow corner, register skew 77.4 ps, port-register skew
51.0 ps (limit 62.5), clock slew 53.6 ps (limit 60); power 42.35 mW at the
typical corner (39.87 mW of it in the register files' stated power).

The scan shift simulation of the routed netlist (``make scan-rdc_chan``)
shifted through all eight chains (640 or 641 flops each) with 0 errors.

``runs/img/rdc_chan_routed.png`` shows the routed, filled partition from
``flow/picture.py``: register files blue, flops green, SLVT cells red, other
cells and fillers grey. The SLVT cells cluster west of the centre, in the
match logic between the west register files.
