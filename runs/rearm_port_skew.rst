..  ---------------------------------------------------------------------------
..  rearm_port_skew.rst
..  Release 1.4 runs: re-arm pairing and the port-register tree
..  ---------------------------------------------------------------------------

=====================================
Release 1.4 runs, second pass
=====================================

1 Runs
======

The second pass mends two pairing faults of run 53's RTL (design review R59
and R60) and the tree stage that left run 53's port-register skew over its
bar. Runs 56 and 58 are tree-stage trials on run 53's placement, in a folder
of their own, with four threads. Run 57 builds the block from synthesis with
eight threads.

The following table gives what each run reached.

=====  =============================================  =============================================
Run    Command and commit                             Result
=====  =============================================  =============================================
56     ``make groute`` on a copy of run 53's          ``make cts-clocks``: port skew 13.1 ps at SS,
       stages to 3_4_place, flow of ``850e406``       clock slew 51.4 ps at TT (fails, as in run
       with the port-register step of ``f2e8c74``     53); setup at global route +12.4 ps against
                                                      -8.3 ps in run 53 (section 3)
57     ``make place`` from a clean checkout of        sign-off 28 passed, ``record`` failed on
       ``069a521`` into an empty build folder, the    run 53's figures; every own check passed
       tree stage three times at ``f2e8c74`` and      (sections 4 and 5)
       its two mends, then ``make signoff`` at
       ``9589b45`` from global route on
58     ``make cts`` at ``9589b45`` on run 56's        ``make cts-clocks`` passes: port skew
       folder                                         13.1/12.1/12.7 ps at SS/TT/FF, clock slew
                                                      44.2 ps at TT
59     ``signoff run --record`` at ``9589b45`` on     SIGNOFF PASS, 28 passed, figures written
       run 57's build                                 to ``runs/signoff.csv``
60     ``signoff run --release`` at ``7a45182`` on    SIGNOFF PASS, 29 passed: release 1.4
       run 57's build
=====  =============================================  =============================================

The flow files that synthesis and placement read are the same at
``069a521`` and ``9589b45``, so run 57's placed database is what a clean
checkout of ``9589b45`` builds. The tree stage was redone in the same folder
each time its script changed, from its content stamp.

2 RTL mends
===========

**Re-arming behind schedule.** Each wait of a first beat for the gains of a
DMRS symbol sets a schedule-driven observation source back by up to 186
cycles, and a back-to-back source never catches up. The reference is held
back only while the buffer stores, so during a disarm it catches up with its
own schedule. At the next ARM the offset is the lead plus that backlog, and
the 168-beat count, which assumes at most 160, took the symbol's own
reference first beat as stale. The testbench's case (2-RB symbols, DISARM in
X1, ARM as soon as DISARMED reads) on ``850e406``:

.. code-block:: text

   re-arm 0: event 4 not seen (EVENTS 00000001)
   observation or reference stream did not drain

X3's reference first beat was taken at cycle 44883 and its observation first
beat at 45134, 251 beats later, so X3 was paired with D4's reference. The
reference buffer now counts the distance from the observation input to its
head in every state and arms by it while it is known (interface document,
section 7.1). On ``069a521`` the same case pairs X3 with its own reference.
A run of the same shape with a trace of the control, outside the project,
showed 249 discarded beats on the old count and a distance of +1 when X3's
first beat entered.

**Recovery after a reference framing fault.** The recovery chose the faulty
symbol's reference by whether subcarrier 0 had paired and ended it at a
first flag. A reference symbol without its first flag lost the next symbol's
reference too, and a stray first flag stopped the discard inside the faulty
symbol. The recovery now starts at the failed pair's beat and ends at the
symbol's last beat (section 7.2).

Nine cases were added to ``arming``, ``small`` and ``core_reset``. Every one
fails on ``850e406`` and passes on ``069a521``, where the bench passes 16 of
16 runs with about 54 us of simulation added. Mutants (the same four
survivors as run 53) and coverage pass on ``8b783c3``.

3 Port-register skew and clock slew at the tree stage
=====================================================

Run 53's tree put the weight loader's three port registers on the far end
of a leaf of the free-running branch ``clk_regs``. The leaf's parent reaches
ten leaf buffers 70 to 105 um east with no buffer on the way, so their
inputs see 143 to 156 ps of slew, and the branch stands behind a chain of
nine delay buffers:

.. code-block:: text

   net clknet_leaf_8_clk_regs  driver clkbuf_leaf_8_clk_regs BUFx8_ASAP7_75t_L at (308.9, 64.0) loads 21 bbox 39.8 x 15.4 um out arr 410.6 slew 49.6
     u_wgt_load.event_load_error$_SDFF_PN0_/CLK     (337.4, 62.6) arr 415.3      (port mean 350.9)
   delaybuf_40_clk in 181.3 delay 17.2 regs 318 earliest -29.7 (u_core_reset_sync.reset_out_n) mean +27.1

The delay-buffer step takes a buffer out only when every register below it
is late, and one early leaf near the root kept the chain. A buffer on the
parent net near its loads moved the leaf by 14 ps only. The tree stage now
gives port registers more than 20 ps from their clock's port mean a leaf of
their own, tapped where the measured arrival meets the mean (specification,
section 10.4). Run 56 tried it on run 53's placement:

.. code-block:: text

   Port registers of leaf clknet_leaf_8_clk_regs: 3 from +61.9 to +61.9 ps of the mean, now -6.8 to -6.8 ps, tapped from delaynet_2_clk

``make cts-clocks`` also failed at TT on the clock slew of the staging leaf,
51.4 ps against its 50 ps, in run 53 as in run 56. The run 53 record named
only the port skew. A leaf above 58 ps at SS now takes the next larger
buffer. On run 57's placement the first tree (``f2e8c74``) then showed a
leaf of ``clk_regs`` with one register 104 um from its buffer:

.. code-block:: text

   Leaf clknet_leaf_16_clk_regs: 113.1 ps of clock slew at SS, clkbuf_leaf_16_clk_regs becomes BUFx12f_ASAP7_75t_L
   FAIL clk clock slew 103.1 ps over 50 ps on 1 pins

The split step skipped leaves of fewer than four registers. It now cuts any
leaf of two or more registers spread over 60 um, at the widest gap when it
holds fewer than four (``9589b45``), and the tree stage of run 57 passes.

4 Results
=========

The following table gives run 57 against run 53. Timing is sign-off's, with
extracted parasitics and 5% OCV.

=========================================  ==================  ==================
Figure                                     Run 53              Run 57
=========================================  ==================  ==================
Synthesized cells                          55,048              53,832
Placed cells                               63,549              61,637
Standard-cell area                         8,283.0 um2         8,105.4 um2
Setup at global route, flow's view         -8.3 ps             +2.0 ps
Setup at SS / TT / FF                      +20.2 / +112.6 /    +21.5 / +125.2 /
                                           +145.1 ps           +178.5 ps
Setup in shift mode, SS                    +560.8 ps           +568.8 ps
Hold at SS / TT / FF                       +16.6 / +9.8 /      +14.9 / +9.9 /
                                           +4.4 ps             +4.8 ps
Port-register skew of clk, SS / TT / FF    56.1 / 50.6 /       31.9 / 17.2 /
                                           47.6 ps (fails)     11.8 ps
Clock pin slew at TT                       50.8 ps             37.8 ps
Static IR drop, worst rail                 1.29%               1.29%
Workload power at TT                       187.06 mW           186.65 mW
Idle to full load, TT (SS)                 11.28% (14.19%)     11.77% (15.16%)
Routed utilization                         52.0%               51.6%
SLVT share                                 5.6%                6.7%
Threshold swaps in the swap stage          141                 17
Hold buffers on SI pins, all               50, 3,063           53, 2,592
=========================================  ==================  ==================

The ECO rounds ended at +18.8 ps at SS, and the swap stage took it to
+22.0 ps in the flow's extracted view with 17 swaps, which sign-off read as
+21.5 ps. The chains hold 713 or 714 flip-flops on ``clk`` and 230 on
``hclk``, 5,941 in all. Both latencies are 13 and 3 cycles in netlist
simulation of the final netlist. At SS the idle ratio lies over 15%, where
the specification gives the figure only (specification, section 11).

5 Sign-off and own checks
=========================

``make signoff`` of run 57 gave every check but ``record`` a pass; the record
still held run 53's figures:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 503 s
   PASS  slack        42 of 42 items passed, 272 s
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 8105.4, recorded as 8283 (within 166)
           fail synth_cells: 53832, recorded as 55048 (within 1.1e+03)
   SIGNOFF FAIL mottramite_evm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks check read:

.. code-block:: text

   port_skew/func/SS/clk | 0.031857 ns (at most 0.04705), u_wgt_load.beat_data_q[37]$_DFF_P_/CLK at 0.2489, mean 0.2808; 0 of 351 port registers over
   slew/func/TT | 37.833 ps (at most 60), u_wgt_load.write_address[4]$_DFFE_PP_/CLK; 0 of 5949 pins over

Run 59 (``signoff run --record`` at ``9589b45`` on run 57's build) wrote the
figures to ``runs/signoff.csv`` and gave ``SIGNOFF PASS mottramite_evm: 28
passed``. Run 60
(``signoff run --release`` at ``7a45182``, which commits those figures) gave
``SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, and ``7a45182`` is release 1.4.

Every own check of ``make own-checks`` passed in run 57, and every failing
case failed as it must: the scan shift through all nine chains, the
four-state run, the clock tree at three corners, both latencies, the idle
ratio, the bus plan (``doc/bus_plan.rst``, renewed from run 57), the port
paths, the views, the IR map, the floorplan and chain rules, ``cts-clocks``,
the hold-buffer count, the hold margin, the three mutant proofs, the
abstract's size and 360 pins against release 1.2's, the SRAM windows (all 24
inside at SS and FF) and the SI hold study.
