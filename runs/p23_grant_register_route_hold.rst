========================================================================
P23 and P24: the grant register laid out, and hold repair on the route
========================================================================

Run P23 lays ``rdc_top`` out from an empty build folder with the RTL of
commit 34f3552 (the return engines' grant register, RTL freeze table row
P23) and the committed flow of that commit:
``make top-global_route CHAN_VIEW_SOURCE=delivered NUM_THREADS=8``, on a new
machine. Run P24 starts from the output of run P23's tree stage with the global-route
stage changed as below (a worktree whose ``build/`` holds run P23's stage
files, so that only the global-route stage ran again). Figures are the
flow's own reports unless a line names a scratch session.

Run P22, the same RTL change laid out in a worktree in the previous session,
read +10.1 ps after the global route's setup repair; it was lost with that
machine before its record landed, and run P23 repeats it from committed
files.

Up to the tree
==============

Synthesis gave 43,619 cells (run P20: 42,304). The tree stage read setup
+9.8 ps and hold +7.7 ps after 9,275 hold buffers, design area 81,817 um2
(53%); its repair started from -374.9 ps at ``u_chan0/ret_read_entry[4]``
(220 endpoints). Run P20's tree stage read -20.1 ps and +9.5 ps.

Global route of run P23
=======================

=========================================  =========  =========
Figure                                     P20        P23
=========================================  =========  =========
Setup before the route's repair (ps)       -99.6      -137.2
Setup after the route's repair (ps)        -76.3      +10.1
Failing setup endpoints after it           215        0
Hold buffers of the route's hold repair    1,368      15,757
=========================================  =========  =========

The first route had no overflow (17.9% of the resources). Before the repair the worst endpoint is ``u_return3/token[3]`` (28
endpoints), and the repair met setup with 46 buffers and 326 resized cells.
The request and grant loop of run P20 (-76.3 ps, 215 endpoints) no longer
appears among the failing endpoints.

The hold repair on placement estimates (clock wires on M5, margin 40 ps)
found 13,278 endpoints inside its margin, inserted 15,757 buffers and
stopped at -21.6 ps (``RSZ-0064``, on ``u_reset/core_stage``'s scan enable,
which it sees free). Legalisation then failed on one cell,
``u_return2/place18658`` (``DPL-0036``), and the stage stopped. So the
committed flow of commit 34f3552 does not pass the top's global route.

The clock on the route
======================

A scratch session on run P23's tree database as written before the
stage's repairs (``cts_tree.odb``) routed it globally with the
stage's layers and compared each clock net's driver and wire delay on the
tree stage's estimate (clock wires on M5) with those on the route's
parasitics, at the fast corner. Of 1,629 clock nets, 15 are more than 20 ps
slower on the route. Two causes show in the route's guides:

- Leaf nets, which drive registers, are routed on the signal layers (the
  global router gives the clock layers M4 to M7 only to nets that drive no
  register), so a leaf runs on M2 and M3 at 36 to 46 ohm/um where the
  estimate takes M5's 19: ``clknet_leaf_59_clk`` (20 pins, 224 um routed,
  about half of it on M2 to M4) has 7.9 ps of wire delay on the estimate and
  45.5 ps on the route.
- Nets between the staging SRAMs and the partitions go round the SRAMs,
  which block M1 to M4: ``clknet_1_1__leaf_u_xbar/g_port[1].hold_clk``,
  from a buffer at (305.1, 96.1) um beside ``u_return2``'s first SRAM to
  leaf buffers at (329.5, 109.4) and (347.8, 109.2) um in the 5 um gap
  between the SRAM's top edge and the partitions, runs south under the
  SRAM to y 59 um and back up: 6.5 ps of wire delay on the estimate and
  99.9 ps on the route. ``u_return2/record_clk``'s second level does the
  same (2.7 and 40.2 ps).

On the tree stage's output (after its repairs) the register ``u_xbar/g_port[1].hold_tag[38]`` is
clocked at 312.7 ps on the estimate and 413.9 ps on the route, and hold
with the test ports free reads -31.8 ps on the estimate and -71.1 ps
(TNS -19,970.8 ps) on the route.

Scratch trials of hold repair
=============================

Each trial starts from the output of run P23's tree stage, routed
globally, with the test ports free, and
repairs hold with a margin of 20 ps and ``-setup_margin 0``:

==================================================  ========  =========  ============
Parasitics the repair reads                          Start     Buffers    Legalisation
==================================================  ========  =========  ============
Placement estimates for data, route for clock nets  -194.0    not run    not run
Route for every net (SPEF), BUFx2 only               -71.6     11,101     failed
Route for every net (SPEF), delay cells free         -71.6     7,014      passed
==================================================  ========  =========  ============

The buffer counts are the repair's reports. With the delay cells free the
database then held 6,242 ``HB4xp67`` cells named as hold cells.

With routed clock nets over estimated data the start is far worse than on
the route, since the data are faster on the estimates. With the route's
parasitics of every net read as SPEF, a repaired net is estimated from
placement and every other net keeps its routed parasitics, and the repair
took 5 to 6 minutes. Nets that bear an instance's name (79, all clock delay
buffers' nets) are left to the estimate, since SPEF reads their nodes as
that instance's pins. With the platform's delay cells free legalisation passed. A fresh global route of that
last database, with no setup repair after the tree, read hold -50.5 ps
(``u_return0/record_tag[37]``; TNS -6,354.7 ps) and setup -193.1 ps with the
test ports held; the route differs from the one that the repair read, and
the setup figure was not traced.

The global-route stage now repairs hold so: the route's parasitics read
back as SPEF (``flow/spef_nets.py`` keeps the listed nets), the delay cells
``HB1xp67`` to ``HB4xp67`` (LVT) free to the hold repair alone, a margin of
20 ps (``ROUTE_HOLD_MARGIN``), and the changed nets routed once inside the
incremental route. Run P24 is that stage on run P23's tree stage output.

Run P24
=======

Run P24 is the global-route stage of commit b858179 on run P23's tree stage
output, on eight threads. Its first attempt ran a stage script whose
comments differed from the committed one; that file was copied over while
the stage ran, and OpenROAD, which reads a sourced script as it goes, then
stopped on the script's last line after the stage had written its reports,
and make deleted the stage's database. The figures below are that
attempt's reports; the stage was started again with the committed file
(run P24b).

=========================================  =========  =========  =========
Figure                                     P20        P23        P24
=========================================  =========  =========  =========
First route's overflow                     0          0          0
Slew misses found by repair_design on      n/a        671        671
  the route (1,001 buffers each)
Setup after the route's repair (ps)        -76.3      +10.1      +10.1
Hold on the route before its repair (ps)   n/a        n/a        -69.0
Hold endpoints under the margin            11,878     13,278     6,847
Hold cells inserted (repair's report)      1,368      15,757     577
Hold at the repair's end, its parasitics   -38.0      -21.6      +20.0
Hold on the route at the stage's close     -117.4     failed     -28.5
Design area after the stage (um2)          83,620     n/a        82,894
=========================================  =========  =========  =========

P20's and P23's hold repairs read placement estimates with a margin of
40 ps; P24's reads the route's parasitics (70,999 of 71,265 nets from the
route, 79 nets named as an instance left to the estimate) with a margin of
20 ps. It reports 577 hold buffers, +0.8% of area, while run P24b's
database holds 5,725 ``HB4xp67`` cells named as hold cells (none before the
stage), about 0.8% of the area; the report's count is not the number of
cells. After legalisation and the incremental route, hold on
the route's parasitics reads -28.5 ps (TNS -1,401.2 ps, test ports free),
worst at ``u_xbar/g_port[0].hold_data[250]``, whose clock arrives at
518.7 ps. So the repaired nets' new routes and the cells' legal places took
about 48 ps from the repair's own figure, and the margin of 20 ps did not
cover it.

The stage's closing report lists 416 pins over the slew limit of 320 ps
(worst 1,400.1 ps at ``place16943/A``; many in the crossbar's gates) and two
over the capacitance limit, although the repair on the route had found 671
and repaired them before the setup and hold repairs. These came back in the
incremental route and were not traced in this run. The closing setup
figure with the test ports free is the scan enable (-2,681.1 ps); the
functional setup after the stage was not reported with the test ports held.

Run P24b, the same stage started again with the committed file, repeats
every figure above (hold -69.0, +20.0 and -28.5 ps, 416 slew misses, area
82,894 um2) and kept its database. A scratch session read it with the
stage's guides (``read_guides``), which give no parasitics
(``GRT-0008``), so its timing there came from placement estimates and is
not given here; at the fast corner's estimates the top slew misses of the
route (``place16943/A`` and others) read 9 to 55 ps, so their slew comes
from their routed wires.
