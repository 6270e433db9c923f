==========================================================================
P20: the top laid out from the RTL on main, with the APB crossing's mend
==========================================================================

Run P20 lays ``rdc_top`` out from an empty build folder with the committed
files of commit 3df36da, whose RTL and flow are those of run P19b (commit
35dd983; commits af86e53 and 3df36da change only the bench and the
records). Run P19b was lost with the machine during its global route. The
machine was new, and none of the earlier databases was at hand, so both
levels ran side by side in a git worktree of that commit:

- top: ``make top-eco CHAN_VIEW_SOURCE=delivered NUM_THREADS=8``, against
  the partition's delivered views (``views/rdc_chan``);
- partition: ``make chan-gds NUM_THREADS=6``, restarted at the start of its
  ECO stage with ``NUM_THREADS=4`` (the stage began again), so that the
  partition's ECO route and the top's detailed route fit in the machine's
  memory together (run P15's top detailed route peaked at 28.4 GB, the
  partition's at 18 GB on six threads).

Figures are the flow's own reports unless a line names a sign-off run.

Up to the tree
==============

Synthesis gave 42,304 cells, as run P19b did. The scan stage built eight
``clk`` chains of 1,068 or 1,069 flops and chain 8 (``apb_pclk``) of 81. The
synchronizer check on the floorplan (``make top-synchronizers``) passes::

    PASS  synchronizer flops           12 found (planned 12), 0 scan flops or on a chain []

The tree stage repeats run P19b: setup -20.1 ps (150 endpoints, worst
``u_return3/g_entry[20].staged[0]``), hold +9.5 ps after 13,491 hold
buffers, design area 82,083 um2 (53%). Its repair started from -281.6 ps
at ``u_chan1/ret_read_entry[0]`` over 1,567 endpoints.

``make timing-clock-route`` on the tree database (fast corner, register
clock arrivals on a global route minus the tree stage's estimate, ps)::

    band        registers     p1  median    p99     max
    all              8655    4.0    39.5   98.8   149.9
    south strip      4689   16.8    31.8   87.9    88.9
    SRAM row         1132   18.4    71.2  100.8   101.2
    gap under the     909   17.7    35.9  149.7   149.9
      partitions
    partitions          4   -4.1     8.1   25.3    29.7
    north strip      1921    3.1    45.8   58.5    61.3

Run P15's tree read up to 172.3 ps in the same measurement. The latest
registers again sit between the staging SRAMs and in the gap under the
partitions.

Global route
============

The first global route had no overflow after 14 extra passes (1,662,907
um of wire, 18.2% of the resources, 11 min 19 s).

=========================================  =========  =========  =========
Figure                                     P18b       P19        P20
=========================================  =========  =========  =========
Setup at the tree stage, functional (ps)   -55.7      -3.8       -20.1
Setup before the route's repair (ps)       -133.0     -146.1     -99.6
Failing endpoints before it                n/a        788        967
Setup after the route's repair (ps)        -86.7      -109.6     -76.3
Failing endpoints after it                 48         571        215
Hold buffers of the route's hold repair    n/a        13,869     1,368
Closing hold, test ports free (ps)         -210.2     -278.1     -117.4
Design area after the stage (um2)          83,666     83,814     83,620
=========================================  =========  =========  =========

The worst setup endpoint before and after the repair is
``u_return0/g_entry[27].listed[1]``, in the request and grant loop (a
partition's ``wl_record``, the engine's request, the crossbar's arbitration
and the engine's entry flags). The setup repair's first and last lines::

       0* | 0 | 0   | 0  | 0 | 0   | +0.0% | -99.647 | -12186.2 | -39842.0 | 967 | u_return0/g_entry\[27\].listed\[1\]$_SDFF_PN0_/D
    final | 2 | 696 | 84 | 8 | 201 | +0.0% | -76.265 | -10767.1 |  -7368.0 | 215 | u_return0/g_entry\[27\].listed\[1\]$_SDFF_PN0_/D

The hold repair on placement estimates found 11,878 endpoints inside its
40 ps margin, inserted 1,368 buffers and stopped at -38.0 ps
(``RSZ-0064``, on ``u_reset/core_stage``'s scan enable, which the repair
sees free). On the route's parasitics the closing hold is -117.4 ps, from
``u_return2/record_tag[73]`` into ``u_xbar/g_port[1].hold_tag[33]``, whose
clock arrives at 535.3 ps against 307.3 ps at the launching register: the
crossbar's held beats between the staging SRAMs, the branch that the
measurement above finds latest. The closing setup figure (-2,475.2 ps) is
``scan_en`` with the test ports free, which sign-off holds by case
analysis.

Run P20 has the token registers and reads -76.3 ps after the route's
repair, against -86.7 ps for run P18b without them and -109.6 ps for run
P19 with them. The three runs differ in placement, so none of them
isolates the registers' effect, and the worst path of all three is the
request and grant loop.

The request and grant loop, traced
==================================

A scratch session (``report_checks``, slow corner alone, placement
estimates with clock wires at M5's resistance and the test ports held at
0) on the global route's database reads -109.3 ps at
``u_return0/ret_free_valid``, from ``u_chan3``'s ``wl_record[218]``. The
path, in ps from the clock edge at the clock port::

    u_chan3/clk (the partition's clock pin)           228.4
    u_chan3/wl_record[218] (the view's clock to       770.7   (+542.3)
      output, 513 to 535 ps at SS for light loads)
    u_return3: the port's covering terms and          1125.0   (+354.3)
      request, two wire buffers across the die
    u_xbar: the arbitration over four engines         1287.8   (+162.8)
    u_return0: grant into the update, two wire        1803.9   (+516.1)
      buffers, this_done and the free flag
    capture at u_return0/ret_free_valid/CLK           1742.8   (setup
                                                                 1694.7)

So the partition's list register launches 542 ps after the partition's
clock pin, and the top's share of the cycle (from the partition's pin to
the capturing register) is 1,033 ps of logic and wire through three
units, two of them far apart. The list register inside the partition is
behind the waiter's clock gate (``u_list_gate``), and the view's arc
includes the partition's own clock insertion. No run has yet tried a
register on this path at the top; the return latency is 7 cycles against
the specification's 8 (run B1), so one cycle is free for it.

Run P20's placement gives the same picture as run P19b's byte for byte
(``flow/picture.py`` on the placed database against
``img/rdc_top_p19b_placed.png``), and its tree stage the same figures.

Detailed route
==============

The top's detailed route started at 06:00 on eight threads. Its first pass
ended with 35,422 violations after 1 h 2 min (peak 25.0 GB); run P15's,
on ten threads, ended with 34,817 after 33 min. The route had not ended
when this record was written.

Partition
=========

The partition, rebuilt from the same commit, repeats its signed-off runs
at every stage read so far: the global route reads setup +9.8 ps and hold
+13.9 ps with a design area of 8,615 um2 (run P5's figures), the detailed
route ended with no violation after 1 h 58 min on six threads, and its
ECO stage read setup -7.3 ps and hold +2.8 ps on the routed database
extracted with via resistance, before its repairs. The ECO stage was
routing again on four threads when this record was written. Swap space
(16 GB, on the build disk) was added while both routes ran, since the
two together came within 6 GB of the machine's 47 GB.

Not run
=======

- The top's ECO stage, GDS and sign-off, and the partition's GDS, views
  check and sign-off: the routes had not ended when this was written.
- The ECO stage's repairs (``ECO_REPAIR = 1``), which run P15's trial
  showed can take hold to +10.0 ps on the routed top: the stage runs with
  them off until their reroute has run to its end, and no run tried it.
