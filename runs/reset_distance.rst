..  ---------------------------------------------------------------------------
..  reset_distance.rst
..  Run 61: pairing after a core reset and a stray last flag
..  ---------------------------------------------------------------------------

=======================================
Run 61: pairing mends after release 1.4
=======================================

1 Runs
======

Run 61 builds the RTL of ``093b30e`` from synthesis with eight threads,
with release 1.4's flow, outline, pins and constraints. It mends two pairing
faults of release 1.4's RTL (design review R61 and R62).

The following table gives what each run reached.

=====  =============================================  =============================================
Run    Command and commit                             Result
=====  =============================================  =============================================
61     ``make views`` from a clean checkout of        SIGNOFF PASS, 29 passed; every own check
       ``093b30e`` into an empty build folder, then   passed, and every failing case failed
       ``make signoff`` at ``a9ce37a``                (section 3)
62     ``signoff run --record`` at ``a9ce37a`` on     SIGNOFF PASS, 28 passed, figures written
       run 61's build                                 to ``runs/signoff.csv``
63     ``signoff run --release`` at ``6cbf49a`` on    SIGNOFF PASS, 29 passed: release 1.5
       run 61's build
=====  =============================================  =============================================

Only the testbench and the documents change between ``093b30e`` and
``a9ce37a``, so run 61's build is what a clean checkout of ``a9ce37a``
builds. The stages took 15 min to placement, 10 min for the tree stage and
its repair, 14 min for global route, 25 min for detailed route, 37 min for
the ECO, hold and swap stages and the views, 14 min for the sign-off run and
51 min for the own checks, at eight threads.

2 RTL mends
===========

**Core reset while disarmed.** A core reset set the distance to zero and
known. That is exact only where the reference led by at most the buffer and
its slice, as in a run. While disarmed the reference is taken and dropped at
its own schedule, and an observation source that waited for gains stays
behind its own, so at the reset the reference can lead by 64 beats plus up to
186 for each wait. The testbench's case (2-RB symbols back to back at the
nominal lead, DISARM in X1, ``rst_n`` low for 20 ns, a load, SWAP, CLEAR and
ARM after D8's reference first beat) on the RTL of ``7a45182``:

.. code-block:: text

   BENCH FAIL at 127439.6 ns: observation or reference stream did not drain
   reset while disarmed: event 4 not seen (EVENTS 00000001)
   reset while disarmed: alignment error

At X9's observation first beat the distance read -264 with X9's own
reference first beat at the head, so X9 was paired with D10's reference and
every later symbol failed. The distance and its flags are now reset only
while both resets are asserted at once, and a core reset alone holds them.
On ``093b30e`` the distance read -12 there and X9 paired with its own
reference:

.. code-block:: text

   reset while disarmed: 186 cycles behind, ARM from cycle 114771 to 114818 after reference first beat 114771, symbol 9 first beats 115155 (reference) and 115430 (observation)
   reset while disarmed: first symbol 9, last symbol 29

**Stray last flag in a reference symbol.** The recovery ended at the first
beat with a last flag from the failed pair on, and with a last flag on beat
10 of X2's reference that flag was the fault itself. On ``7a45182``:

.. code-block:: text

   BENCH FAIL at 97867.8 ns: observation or reference stream did not drain
   reference fault 5: EVENTS 01, expected 00 under mask 0f

A last flag on the failed pair's reference beat, where the observation
subcarrier had none, no longer ends the recovery (interface document,
section 7.2). Flags alone cannot tell that case from an observation symbol
that is longer than its reference followed by a reference symbol without its
first flag, which now slips until the next ARM. The interface document
states that combination. It is not tested.

Three cases were added to ``core_reset`` and ``small`` for these faults,
and each fails on ``7a45182`` and passes on ``093b30e``. The mutant run on
``659a676`` left the recovery's new flag stuck at 1 alive, and a fourth case
(an observation framing error on the last subcarrier followed by a reference
symbol without its first flag) catches it at ``a9ce37a``.

3 Results
=========

The following table gives run 61 against run 57, release 1.4's layout.
Timing is sign-off's, with extracted parasitics and 5% OCV.

=========================================  ==================  ==================
Figure                                     Run 57              Run 61
=========================================  ==================  ==================
Synthesized cells                          53,832              53,837
Placed cells                               61,637              61,761
Standard-cell area                         8,105.4 um2         8,067.2 um2
Setup at global route, flow's view         +2.0 ps             +9.9 ps
Setup at SS / TT / FF                      +21.5 / +125.2 /    +21.2 / +140.9 /
                                           +178.5 ps           +189.6 ps
Setup in shift mode, SS                    +568.8 ps           +523.4 ps
Hold at SS / TT / FF                       +14.9 / +9.9 /      +12.1 / +9.6 /
                                           +4.8 ps             +4.3 ps
Port-register skew of clk, SS / TT / FF    31.9 / 17.2 /       15.4 / 11.6 /
                                           11.8 ps             11.3 ps
Tree stage (``make cts-clocks``): port     13.8 / 36.6 ps      15.0 / 35.9 ps
skew at SS / clock slew at TT
Clock pin slew at TT                       37.8 ps             41.3 ps
Static IR drop, worst rail                 1.29%               1.29%
Workload power at TT                       186.65 mW           186.56 mW
Idle to full load, TT (SS)                 11.77% (15.16%)     11.45% (14.53%)
Hold buffers, all / on SI pins             2,592 / 53          2,654 / 26
Routed utilization                         51.6%               51.5%
SLVT share                                 6.7%                6.1%
Threshold-voltage swaps after routing      17                  0
Mutants, all / control                     27 of 30 / 19 of    27 of 30 / 19 of
                                           20                  20
Coverage, lines / branches                 1,134 of 1,138 /    1,138 of 1,142 /
                                           449 of 451          450 of 452
=========================================  ==================  ==================

Run 61 keeps every bar of release 1.4: setup at SS above +15 ps, the
port-register skew, ``make cts-clocks``, both latency bounds (13 and 3
cycles against 14 and 4) and the idle ratio. The idle ratio at SS, which the
specification does not judge, now also lies under 15%. The split of the idle
power between the RTL change and the new placement was not measured.

Not run: no reset of both domains while the observation source is behind its
schedule, and no case of the slipping combination of interface section 7.2.
Coverage still misses the saturation of the distance count (four lines and
two branches of ``rtl/evm_ref_fifo.sv``).
