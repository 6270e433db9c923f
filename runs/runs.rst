==========
Run table
==========

Each run that decided something is listed below, newest last, with its record.
WNS and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) and hold
figures at the fast corner (FF) from the flow's own reports, with estimated
parasitics and 5% derates, so they are estimates. Placement runs use ideal
clocks. The DRC column holds the detailed router's violation count.

=====  ===========================  ==========  ========  =========  ======  ========  =====  ==============
Run    Level and change             Stage       WNS (ps)  TNS (ps)   Hold    Overflow  DRC    Area (um2)
=====  ===========================  ==========  ========  =========  ======  ========  =====  ==============
S1     rdc_chan, 64 entries         synthesis   n/a       n/a        n/a     n/a       n/a    9,978 (cells)
P1     rdc_chan, 64 entries         placement   -7.1      -205.6     n/a     n/a       n/a    10,718
P2     rdc_chan, 32 entries         placement   -3.9      -3.9       n/a     n/a       n/a    7,793
P2     rdc_top, 32 entries          placement   -2.9      -2.9       n/a     n/a       n/a    85,253
B1     benches, 32 entries          RTL         n/a       n/a        n/a     n/a       n/a    n/a
P3     rdc_chan, committed flow     placement   +0.8      0.0        n/a     n/a       n/a    7,720
P3     rdc_top, committed flow      placement   -60.7     -5,776.6   n/a     n/a       n/a    80,685
P4     rdc_top, SRAM channel rows   placement   +2.4      0.0        n/a     n/a       n/a    80,495
T1     rdc_chan_b, waiter cap       placement   -1.1      -1.1       n/a     n/a       n/a    7,818
P5     rdc_chan, clock tree         CTS         +9.7      0.0        +14.1   n/a       n/a    8,448
P5     rdc_chan, global route       global rt   +9.8      0.0        +13.9   0         n/a    8,615
P5     rdc_chan, detailed route     detail rt   n/a       n/a        n/a     n/a       0      lost in fill
P6     rdc_chan, detailed route     sign-off    -7.3      -7.3       +3.2    n/a       0      8,615
P7     rdc_top, clock tree          CTS         -1.7      -2.5       -93.5   n/a       n/a    82,920
P8     rdc_chan, ECO round 1        sign-off    +10.7     0.0        +8.2    n/a       0      8,604
P8     rdc_chan, ECO round 2        sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P8     rdc_top, clock tree          CTS         -62.8     -767.9     -136.7  n/a       n/a    82,479
P9     rdc_top, P8's tree routed    global rt   n/a       n/a        n/a     70        n/a    83,068
P9     rdc_top, P8's tree routed    detail rt   n/a       n/a        n/a     n/a       0      n/a
P10    rdc_top, tree stage repairs  CTS         -94.2     -1,086.8   -68.6   n/a       n/a    82,653
P10    rdc_top, tree stage repairs  global rt   n/a       n/a        n/a     0         n/a    83,121
P9     rdc_top, P8's tree routed    sign-off    -388.6    -305,463   -295.6  n/a       0      n/a
P10    rdc_top, tree stage repairs  detail rt   n/a       n/a        n/a     n/a       9,674  stopped
P11    rdc_top, gates and buffers   global rt   -158.6    -90,534.9  n/a     0         n/a    n/a
P12    rdc_top, crossbar fences     placement   -10.9     -18.5      n/a     n/a       n/a    n/a
P12    rdc_top, crossbar fences     CTS         -396.6    -480,959   -319.1  n/a       n/a    n/a
P12    rdc_top, crossbar fences     global rt   n/a       n/a        n/a     see rec.  n/a    n/a
P13    rdc_top, north fences, taps  CTS         +2.5      0.0        +4.8    n/a       n/a    81,685
P13    rdc_top, north fences, taps  global rt   -117.9    -57,994.3  -219.4  0         n/a    before repair
P13    rdc_top, north fences, taps  global rt   -54.4     -5,706.0   -75.9   0         n/a    after setup repair
P14    rdc_chan, clean rebuild      sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P14    rdc_top, clean rebuild       placement   -0.1      n/a        n/a     n/a       n/a    80,647
P14    rdc_top, clean rebuild       CTS         +1.1      0.0        +6.6    n/a       n/a    81,728
P14    rdc_top, clean rebuild       global rt   -28.9     -215.6     n/a     0         n/a    stopped
P14    rdc_top, clean rebuild       global rt   -28.9     -215.6     -124.6  0         n/a    83,462
P15    rdc_top, rebuilt again       CTS         +1.1      0.0        +6.6    n/a       n/a    81,728
P15    rdc_top, rebuilt again       global rt   -28.9     -215.6     -124.6  0         n/a    83,462
P15    rdc_top, flow's extraction   detail rt   +82.2     0.0        -50.9   n/a       0      83,462
P15    rdc_chan, rebuilt again      sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P15    rdc_top, routed              sign-off    -250.4    -157,600   -167.0  n/a       0      83,462
P16    rdc_top, chain tail fix      CTS         -1.6      n/a        +6.6    n/a       n/a    81,728
P16    rdc_top, chain tail fix      global rt   -118.0    n/a        -91.1   0         n/a    83,490
P16    rdc_top, chain tail fix      detail rt   n/a       n/a        n/a     n/a       7,723  lost
E1     rdc_chan_b, cap as gates     rehearsal   n/a       n/a        n/a     n/a       n/a    453 (cells)
P17    rdc_chan, rebuilt on 6 thr.  detail rt   -7.3      n/a        +2.8    n/a       0      8,615
P17    rdc_chan, rebuilt on 6 thr.  sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P17    rdc_top, rebuilt             CTS         -1.6      n/a        +6.6    n/a       n/a    81,728
P17    rdc_top, rebuilt             global rt   -117.7    n/a        -91.1   0         n/a    83,490
E2     rdc_chan_b, exact patch      rehearsal   n/a       n/a        n/a     n/a       n/a    2,448 (cells)
P18    rdc_top, busy registers      CTS         -423.4    -2,023.9   +8.2    n/a       n/a    81,913
P18    rdc_top, busy registers      global rt   -89.9     -25,001.3  -138.1  0         n/a    83,682
P18b   rdc_top, one-hot pick        CTS         -55.7     -6,963.1   +9.7    n/a       n/a    82,054
P18b   rdc_top, one-hot pick        global rt   -86.7     -975.1     -210.2  0         n/a    83,666
P18c   rdc_top, token registers     CTS         -724.0    -3,676.8   +5.5    n/a       n/a    82,152
P18c   rdc_top, token registers     global rt   -295.3    -240,459   n/a     0         n/a    before repair
B3     rdc_top, crossing resets     RTL         n/a       n/a        n/a     n/a       n/a    n/a
B4     rdc_top, mutant tests        RTL         n/a       n/a        n/a     n/a       n/a    n/a
P19    rdc_top, crossing mend       CTS         -3.8      -25.3      -3.0    n/a       n/a    82,022
P19    rdc_top, crossing mend       global rt   -109.6    -22,770.2  -278.1  0         n/a    83,814
P20    rdc_top, RTL on main         CTS         -20.1     -368.2     +9.5    n/a       n/a    82,083
P20    rdc_top, RTL on main         global rt   -76.3     -7,368.0   -117.4  0         n/a    83,620
B5     rdc_top, grant register      RTL         n/a       n/a        n/a     n/a       n/a    n/a
P23    rdc_top, grant register      CTS         +9.8      0.0        +7.7    n/a       n/a    81,817
P23    rdc_top, grant register      global rt   +10.1     n/a        failed  0         n/a    stopped
P24    rdc_top, hold on route       global rt   see rec.  n/a        -28.5   0         n/a    82,894
P25    rdc_top, P23's tree again    global rt   +10.1     0.0        -28.5   0         n/a    82,894
P25    rdc_top, P23's tree again    detail rt   +107.0    0.0        -65.2   n/a       0      82,894
P25    rdc_top, via resistance      ECO         -302.3    -4,631.7   -51.5   n/a       0      82,894
P25    rdc_top, ECO repair trial    ECO         -63.9     -329.5     +10.0   n/a       n/a    stopped
P26    rdc_chan, from empty folder  sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P25b   rdc_top, patches kept        sign-off    -302.3    -4,631.7   -46.2   n/a       0      cut off
P27    rdc_top, from empty folder   CTS         +9.8      0.0        +7.7    n/a       n/a    81,817
P27    rdc_top, slew after hold     global rt   +10.1     n/a        -28.5   0         n/a    cut off
P28    rdc_chan, from empty folder  sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P29    rdc_chan, from empty folder  sign-off    +19.5     0.0        +6.7    n/a       0      8,603
P29    rdc_top, new grid            CTS         +9.8      0.0        +7.7    n/a       n/a    81,817
P29    rdc_top, new grid            global rt   +10.1     n/a        +6.3    0         n/a    stopped
P29    rdc_top, wider window        global rt   -2,703.9  n/a        -142.6  see rec.  n/a    stopped
B6     both, held merge tests       RTL         n/a       n/a        n/a     n/a       n/a    n/a
P30    rdc_top, congestion flag     global rt   -2,704.1  see rec.   -210.7  see rec.  n/a    83,536
P31    rdc_top, first repair mend   global rt   -2,286.9  see rec.   -155.6  see rec.  n/a    82,900
P31    rdc_top, first repair mend   detail rt   n/a       n/a        n/a     n/a       open   n/a
=====  ===========================  ==========  ========  =========  ======  ========  =====  ==============

Records: ``s1_table_size.rst`` (S1 and P1), ``p2_both_levels_placed.rst`` (P2),
``b1_benches.rst`` (B1), ``p3_committed_flow.rst`` (P3 and P4), ``t1_revision_b_trial.rst`` (T1),
``p5_partition_routed.rst`` (P5 and the top's clock-tree trials T2 to T4),
``p6_partition_signoff.rst`` (P6: the partition's sign-off figures, not the flow's),
``p7_top_clock_tree.rst`` (P7 and the top's trials T5 and T6),
``p8_eco_and_top_route.rst`` (P8: the partition ECO's sign-off figures, the top's route),
``p9_top_first_route.rst`` (P9: the top's first detailed route; P10: the tree stage's repairs),
``p11_top_signoff_and_scan_gates.rst`` (P9's sign-off run and flat timing, the scan gates, P10's detailed route, P11),
``p13_crossbar_fences_and_clock_taps.rst`` (P11's global route, the crossbar fences of P12 and P13, the grid along the partitions, the clock taps),
``p14_rebuild_from_clean.rst`` (P14: both levels from an empty build folder, the top's hold repair at global route),
``p15_top_route_clock_wires.rst`` (P15: both levels again, the top's detailed route and ECO stage, its clock on routed wires),
``p16_top_first_full_pass.rst`` (P16: the top with the chain and scan-gate fixes, lost in its detailed route),
``e1_revision_b_gates.rst`` (E1: revision B's cap as gates on revision A, rehearsed on the synthesized netlists),
``p17_rebuild_after_machine_loss.rst`` (P17: both levels from an empty build folder after the machine loss; the partition's sign-off excerpt is ``p17_rdc_chan_signoff.txt``),
``e2_revision_b_exact.rst`` (E2: revision B's cap as an exact gate patch, proved against revision B's netlist),
``p18_return_engine_registers.rst`` (P18, P18b and P18c: registers in the return engines' pick; the CTS rows' WNS of P18 and P18c is a scan link from a port, and their functional figures are in the record),
``b3_apb_crossing_resets.rst`` (B3: the APB crossing's synchronizers, answer and held transfer around both resets, with their assertions and reset sweeps),
``b4_mutant_tests.rst`` (B4: the six surviving mutants of the top traced, a test of the room rule that catches one, and the reasons for the other five),
``p19_top_crossing_mend.rst`` (P19: the top laid out to its global route with the APB crossing's mend and synchronizer flops off the chains; a timing run, whose netlist predates the mend's last two edits),
``p20_top_routed_mend.rst`` (P20: the top laid out from the RTL on main with the APB crossing's mend, beside a rebuild of the partition),
``b5_grant_register.rst`` (B5: the return engines' grant register on the benches, mutants and coverage),
``p23_grant_register_route_hold.rst`` (P23: the top laid out with the grant register, its global route's hold repair failing legalisation, the clock on the route, and P24: hold repair on the route's parasitics),
``p25_top_routed_grant_register.rst`` (P25: the top of run P23 routed, its ECO stage, a repair trial and its sign-off; P26: the partition rebuilt and signed off; P25b: the ECO stage writing before its extraction, and its sign-off, cut off by the machine's shutdown),
``p29_top_grid_and_route_slew.rst`` (P27: slew repair after the global route's hold round, cut off; P28: the partition from an empty folder; the static drop on the partitions' centre lines; P29: the top with the new grid and slew rounds),
``b6_held_merge_bench.rst`` (B6: a lookup held behind a new entry of its address, on both benches),
``p30_route_congestion_flag.rst`` (P30: the top's global route through both hold and slew rounds after the router's congestion flag was mended; setup and hold with the test ports free),
``p31_top_route_repairs.rst`` (P31: both levels from an empty build folder; the top's first repair on the route read as SPEF, its global route with one hold and one slew round, a detailed route that did not finish in the session; scratch runs on where the hold round's delay cells come from; why run P25's ECO trial did not converge).
