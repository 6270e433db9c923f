==================================================
B3: resets at the APB crossing of the top
==================================================

The APB slave in ``rdc_apb`` passes each transfer to the core with a toggle
handshake. The APB side holds the transfer (``transfer_addr``,
``transfer_wdata``, ``transfer_write``) and toggles ``request``, and the core
side writes its answer (``answer_error``, ``answer_data``) and toggles
``acknowledge``. Four two-flop synchronizers carry the two toggles and each
side's running state (``apb_rst_n`` as ``apb_running``, ``run`` as
``core_running``) into the other clock. Run B3 checks that crossing around
both resets, with the benches, coverage and mutants of
``signoff run signoff/rdc_top.toml --only bench,coverage,mutants -j 3``.

Cause and fix
=============

The two running-state synchronizers were cleared at once by the reset pins,
``u_apb_running_sync`` by ``rst_n`` and ``u_core_running_sync`` by
``apb_presetn``. Their outputs then changed between edges of their own clock
and went untimed into flops that the pins do not clear. On the APB side,
``core_running`` enables the request toggle and the 43 flops of the held
transfer, so an APB reset falling just before the first access edge of a
write could let the toggle and some of those flops see different values. On
the core side, ``apb_running`` ends ``active`` at once. The core's handshake
also set ``answer_error`` in every cycle while ``active`` was low, whether or
not a request was pending. A core reset after the acknowledge of a read
therefore changed ``answer_error`` while the APB side was about to sample it,
up to the sampling edge itself.

Neither synchronizer has a clear now, and ``rdc_apb`` no longer takes either
reset pin. Each side's running state is cleared through its own timed reset,
and the copies follow it within two edges. While ``active`` is low, the core
sets ``answer_error`` only when a request is pending, at the edge where it
toggles ``acknowledge``, so the answer changes only with the toggle. The same
rule now holds for the held transfer: ``start`` is also gated by
``apb_rst_n``, so the transfer is loaded only at the edge where ``request``
toggles, and not at an edge taken in reset, as it was when a master started a
transfer within two edges of the release of ``apb_presetn``.

Assertions and tests
====================

Three checks were added at the end of ``rdc_apb``, for simulation only. The
answer may change only at a ``clk`` edge where ``acknowledge`` toggles, and
the held transfer only at an ``apb_pclk`` edge where ``request`` toggles. The
outputs of the four crossing synchronizers may change only at a rising edge
of their receiving clock, which is checked against the time of that clock's
last rising edge. A value that was unknown before is not judged.

Two tests were added to the top-level testbench. Each runs alone with its
own name and after an existing test in a sign-off run, so the number of runs
stays at twelve. They are listed in the table below.

======================  ===============  ==========================================
Test                    Sign-off run     Stimulus
======================  ===============  ==========================================
``core_reset_sweep``    ``apb_core_``    ``rst_n`` falls in 250 ps steps from 29.9
                        ``reset``        ns before to 0.9 ns after the sampling edge
                                         of a read of 0x104 and of 0x008 (124
                                         steps each)
``apb_reset_sweep``     ``apb_reset``    ``apb_presetn`` falls across a write of
                                         0x3F3F3F3F to BGMAP at 0x104 that follows
                                         a write of CTRL at 0x100, in 250 ps steps
                                         around the setup edge and the first
                                         access edge and 1 ns steps elsewhere (81
                                         steps)
======================  ===============  ==========================================

Each read must end with ``apb_pslverr`` 1 and ``apb_prdata`` 0, or normally
with the value last written. After each APB reset, CTRL and BGMAP of
partition 0 are read back over APB. CTRL must keep its value, and BGMAP must
hold either its earlier value or 0x3F3F3F3F (interface specification,
Resets). Each sweep also fails if it never crosses from one outcome to the
other.

Before and after
================

The bench was built in a scratch folder against four versions of
``rdc_apb.sv`` and ``rdc_top.sv``, each with the same checks: the committed
ones (commit 40e1330), each of the two fixes alone, and both fixes. The table
gives the firings in the two sweeps, run with no limit on errors and leaving
out one firing at power-up, and the outcomes of the reads and writes. The
final RTL, which also gates ``start`` by ``apb_rst_n``, gives the figures of
the last column.

======================  ========================  ======================  ====================  ===========
Figure                  Committed                 Answer fixed alone      Synchronizers         Both fixed
                                                                          fixed alone
======================  ========================  ======================  ====================  ===========
Core sweep, firings     228 answer                248 ``apb_running``     238 answer            none
                        248 ``apb_running``
Reads per address,      115 and 9                 25 and 99               105 and 19            25 and 99
error and value
APB sweep, firings      81 answer                 81 ``core_running``     70 answer             none
                        81 ``core_running``
Writes performed        42 and 39                 42 and 39               70 and 11             70 and 11
and not performed
======================  ========================  ======================  ====================  ===========

Each check fires on the fault that it is written for and on nothing else. The
first firings in the committed RTL's sweeps were::

    rdc_apb: apb_running changed at 343230, off the clk edge at 343125
    rdc_apb: answer changed at the clk edge before 345000, where the acknowledge did not toggle
    rdc_apb: core_running changed at 258230, off the apb_pclk edge at 253100

The committed RTL also changes ``answer_error`` from 0 to 1 at the first
``clk`` edge after power-up, so with the bench's usual limit of one error
all twelve sign-off runs stop there, at 1.25 ns. With the answer fixed alone,
five of them still fail (``apb_core_reset``, ``beat_in_reset``,
``core_reset``, ``apb_reset`` and ``min_reset``) on a synchronizer output
that changed off its clock edge. The reads and writes of both sweeps end with
an outcome that the interface specification allows in every version, so the
checks are what fails. Simulation cannot show the metastability itself.

Sign-off of the mended RTL
==========================

``signoff run signoff/rdc_top.toml --only bench,coverage,mutants -j 3`` on
the final RTL and bench gives the figures below, against run B1's.

=================================  ==============  ==============
Figure                             B1              B3
=================================  ==============  ==============
Bench runs passed                  12 of 12        12 of 12
Lines covered                      100%            100% (898)
Branches covered                   100%            99.57% (230 of 231)
Mutants caught                     26 of 30        27 of 30
Control mutants caught             17 of 20        17 of 20
=================================  ==============  ==============

``make four-state`` passes (935 ``clk`` and 114 ``apb_pclk`` edges checked).
The bench's figures are those of run B1 (102.4 GB/s, return latency 7
cycles, in-step 34.65 GB/s). The two mutants drawn in the APB crossing
(``pending`` inverted, and the first stage of ``u_apb_running_sync``
inverted) are caught.

The branch left uncovered is the error arm of ``answer_error ? '0 :
answer_data`` in the APB side's answer. An error answer now comes only from a
request that is pending while ``active`` is low. In a core reset of the
specification's minimum, ``run`` falls at the same ``clk`` edge as that
answer, or earlier, so both reach the APB side at the same edge in a
zero-delay simulation and ``core_running`` ends the transfer first. In
silicon the two synchronizers can resolve one ``apb_pclk`` cycle apart, and
the arm is then taken, so it stays. A bench that forces the synchronizer's
first stage reaches it, but the sign-off bench may not reach inside the
design, and only ``rst_n`` pulses shorter than the minimum reach it from the
pins, so no test covers it.

Six mutants survive, none in the APB crossing, and no test was written for
them in this run:

- ``rdc_match_alloc``, line 35: bit 0 of ``sum + 3'(bits[i])`` inverted in
  ``seen == n`` (``fit_way``);
- ``rdc_xbar``, line 101: bit 1 of the constant in ``holder == 2'(chan)``
  inverted (port 3, channel 2, ``turn_done``);
- ``rdc_return``, line 172: the reset of ``owed`` lost (``u_return0``, entry
  7);
- ``rdc_match``, line 522: bit 0 of the case item ``2'b01`` inverted
  (``next_pair_bg``);
- ``rdc_return``, line 302: ``staged0[beat_entry]`` stuck at 0
  (``ret_close_valid``);
- ``rdc_return``, line 176: ``update_hit`` stuck at 1 (``listed``).

Not run
=======

- Gate-level simulation, the crossing, structure and equivalence checks, and
  the rest of sign-off, which need the top's new layout (run P19).
- Other phases of ``apb_pclk`` against ``clk`` than the bench's 3.1 ns.
