..  ---------------------------------------------------------------------------
..  release14.rst
..  Release 1.4 runs: pairing and reset crossing mends
..  ---------------------------------------------------------------------------

=====================================
Release 1.4 runs
=====================================

1 Runs
======

Release 1.4 mends three faults of release 1.3's RTL (design review R56 to
R58) and builds the block again from synthesis with release 1.3's flow,
which is unchanged. Every run used eight threads.

The following table gives what each run reached.

=====  =============================================  =============================================
Run    Command and commit                             Result
=====  =============================================  =============================================
51     ``make signoff`` from a clean checkout of      stopped in global placement, when the
       ``fad1059``                                    reference stream flag's reset value changed
52     ``make signoff`` from a clean checkout of      stopped at global route, when the restart
       ``2fcf0a3``                                    rule after an error changed (section 2)
53     ``make signoff`` from a clean checkout of      stopped in sign-off with setup -16.9 ps at
       ``ec5f3ea`` into an empty build folder         SS, then ``make signoff`` at ``a14aa9d``
                                                      in the same folder: sign-off 27 passed,
                                                      ``clocks`` and ``record`` failed, every own
                                                      check passed (sections 3 to 5)
54     ``signoff run --record`` at ``a14aa9d`` on     ``clocks`` failed as in run 53, record
       run 53's build                                 rows written
55     ``signoff run`` at ``a5416e6`` on run 53's     SIGNOFF OPEN, 28 passed, ``clocks``
                                                      open (section 6)
       build, with the port-skew row pending
=====  =============================================  =============================================

Run 53 took its ECO rounds to 5_4_hold at ``ec5f3ea`` and was stopped in its
sign-off, where ``slack`` would have failed. At ``a14aa9d``, which adds the
swap stage of section 3, make took synthesis through the hold round from
their content stamps and rebuilt the swap stage and everything after it.

2 RTL mends
===========

**Arming with a reference that follows.** The interface lets reference beat
k arrive up to observation beat 16k + 15, so a reference first beat may
follow its observation first beat by 15 beats. Release 1.3 dropped every
observation beat until a reference first beat had arrived, so with a lag of
one cycle the first observation symbol was dropped and the second was paired
with the first reference symbol, without an error when their DMRS flags
agreed. The reference buffer now follows the stream's framing in every state,
and each observation first beat after ARM is paired by the reference
stream's position (interface document, section 7.1).

**Restart after an alignment error.** Release 1.3 flushed the whole buffer,
so a reference that ran ahead lost the next symbol's first beat and every
later symbol slipped. The restart now finds the faulty symbol's reference by
count and discards only its beats (section 7.2). The first version of the
mend (``fad1059``) used the arming count of 168 discarded observation beats
here as well. The testbench then found a framing error in the first 12 beats
of a one-RB symbol, with the reference source held back by a full buffer,
that brought the next symbol's reference first beat to the head about 12
cycles after the error while at least 178 observation beats were still to be
discarded, so the next observation symbol met the reference of the symbol
after it. ``ec5f3ea`` uses no count after an error.

**Resets sampled as data.** ``disarm_request_q`` and ``arm_request_q`` in the
core, and ``resp_q`` and ``fetch_lost_q`` in the slave, sampled the other
domain's asynchronously asserted reset without being reset by it. Each now
takes it through a two-stage ``evm_sync`` of its own clock
(``u_host_reset_sync``, ``u_core_in_reset_sync``), and a grid fetch sends its
request only while the slave's view shows the core out of reset.

**Tests.** The testbench gained, within its twelve runs:

* ``test=arming``: the lagging reference at arming, and eight cases from 15
  observation beats behind to 10 subcarriers ahead, with ARM before a
  symbol, between its first beats, inside it and near its end;
* ``test=small``: five restarts after a fault in the third of seven one-RB
  symbols, at the nominal lead, 15 and 1 beats behind and 10 subcarriers
  ahead;
* ``test=core_reset`` and ``test=host_reset``: each reset alone at every
  0.1 ns of the other clock's period, in each control state and during grid
  reads, with the ERROR window of the interface document, section 6.4.

On the RTL of ``59b44de``, ``arming``, ``small`` and ``core_reset`` fail, and
``host_reset`` passes, because zero-delay simulation cannot show
metastability. ``core_reset`` fails there only through the ERROR window,
which ends two ``hclk`` edges later now. With seeds 1 to 12, ``arming``,
``small``, ``core_reset``, ``host_reset`` and ``gaps`` pass on ``ec5f3ea``.
``signoff run --only design,bench,coverage,mutants`` on ``ec5f3ea`` gave
``bench`` 16 of 16, ``coverage`` 100% of 1,112 lines and 444 branches, and
``mutants`` 27 of 30 and 19 of 20 in control. The two
survivors that the new logic added in a run with the old testbench (the
ARM_REFERENCE term of ``observe`` and the reset of the flush register) are
caught by the new tests.

3 Setup at SS and the swap stage
================================

Run 53's ECO repair round reached +20.6 ps at SS in its own view and
-16.9 ps after its extraction, on two endpoints:

.. code-block:: text

   u_divider.held_corr_i_q[87]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1167.76 1184.63  -16.87 (VIOLATED)
   u_divider.held_corr_i_q[82]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1164.45 1165.04   -0.59 (VIOLATED)

The path starts at ``u_ctrl.core_energy_threshold[0]``, on a ``clk`` leaf at
374.7 ps behind the tree's delay buffers, and ends behind the divider's gate
at 268.9 ps. It is release 1.3's cause again: ``repair_timing`` times every
net that it changes on its global route, which on these paths is some 20 to
40 ps optimistic (``runs/release13.rst``, section 4).

``flow/vt_swap.tcl`` (stage ``5_5_swap``, between the hold round and the
fill) gives the data-path cells of every ``clk`` setup path short of
``ECO_SETUP_MARGIN`` (20 ps) the next faster threshold-voltage variant. A
variant keeps the outline and pins of its cell, so no wire changes and the
extracted parasitics stay valid, and the stage times every swap on them. A
swap that takes hold at FF below ``FAST_HOLD_MARGIN`` is undone. Its log in
run 53:

.. code-block:: text

   VT swap round 1: 71 endpoints under the margin, 141 swaps, worst setup now 20.2 ps
   VT swaps kept: 141, undone for hold: 0

A new extraction gave +20.2 ps, and sign-off gave +20.2 ps at SS. The first
try of the stage passed its margin to ``-slack_max`` in seconds, where the
command takes ps, swapped only the 21 cells of the four violating paths, and
reached +14.8 ps.

4 Port-register skew
====================

Sign-off's ``clocks`` check failed in runs 53 to 55:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.056123 ns (at most 0.04705), u_wgt_load.event_load_error$_SDFF_PN0_/CLK at 0.358, mean 0.3019; 3 of 351 port registers over
   fail port_skew/func/TT/clk: 0.050552 ns (at most 0.04705), u_wgt_load.event_load_error$_SDFF_PN0_/CLK at 0.2771, mean 0.2266; 3 of 351 port registers over
   fail port_skew/func/FF/clk: 0.047582 ns (at most 0.04705), u_wgt_load.event_load_error$_SDFF_PN0_/CLK at 0.2319, mean 0.1843; 3 of 351 port registers over

``u_wgt_load.event_load_error`` takes ``wgt_tlast`` from its port through
the end check of a weight load, so it is a port register, and its leaf
arrives 56.1 ps after the mean of the port registers at SS. In run 44 the
skew was 36.7 ps. The swap stage changes no clock cell, and the skew was
not read before sign-off in run 53. ``make cts-clocks`` shows the three
weight-loader port registers on one leaf 64 ps late already at the tree
stage (section 6). The miss stands in ``signoff/pending``
under ``mottramite_evm:clocks:port_skew/func/*/clk``, and run 53 is not
signed off. The next fix belongs in the tree stage, which assigns port
registers to leaves near the mean arrival.

5 Results
=========

The following table gives run 53 against release 1.3 (run 44). Timing is
sign-off's, with extracted parasitics and 5% OCV.

=========================================  ==================  ==================
Figure                                     Run 44              Run 53
=========================================  ==================  ==================
Synthesized cells                          53,446              55,048
Placed cells                               61,322              63,549
Standard-cell area                         8,002.4 um2         8,283.0 um2
Setup at SS / TT / FF                      +3.7 / +117.3 /     +20.2 / +112.6 /
                                           +166.2 ps           +145.1 ps
Setup in shift mode, SS                    +576.0 ps           +560.8 ps
Hold at SS / TT / FF                       +19.6 / +10.2 /     +16.6 / +9.8 /
                                           +4.6 ps             +4.4 ps
Port-register skew of clk, SS              36.7 ps             56.1 ps (fails)
Clock pin slew at TT                       44.7 ps             50.8 ps
Static IR drop, worst rail                 1.29%               1.29%
Workload power at TT                       186.45 mW           187.06 mW
Idle to full load, TT (SS)                 11.39% (14.25%)     11.28% (14.19%)
Routed utilization                         51.4%               52.0%
Hold buffers on SI pins, all               35, 2,733           50, 3,063
=========================================  ==================  ==================

The chains hold 707 to 714 flip-flops on ``clk`` (mean 711.0) and 230 on
``hclk``, 5,918 in all, and the reorder left 5,484 same-leaf, 354
adjacent-leaf and 71 other hops. Both latencies are 13 and 3 cycles in
netlist simulation of the final netlist.

6 Sign-off and own checks
=========================

The sign-off at ``a5416e6`` on run 53's build (run 55) gave:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 657 s
           fail port_skew/func/SS/clk: 0.056123 ns (at most 0.04705), u_wgt_load.event_load_error$_SDFF_PN0_/CLK at 0.358, mean 0.3019; 3 of 351 port registers over
   PASS  slack        42 of 42 items passed, 421 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN mottramite_evm (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make own-checks`` in run 53 but ``cts-clocks`` passed,
and every failing case failed as it must. ``cts-clocks`` reads the tree
stage's database and found the cause of section 4 there:

.. code-block:: text

   Port register over u_wgt_load.complete_q$_SDFF_PN0_/CLK                        64.3 ps from the port mean
   Port register over u_wgt_load.event_load_error$_SDFF_PN0_/CLK                  64.4 ps from the port mean
   Port register over u_wgt_load.wgt_tready$_SDFF_PN0_/CLK                        64.3 ps from the port mean
   FAIL clk port skew 64.4 ps over 40 ps on 3 registers

The three port registers of the weight loader sit on one leaf that the tree
stage left 64 ps late, and the fix belongs there. The scan shift through all
nine chains, the four-state run, both latencies, the idle ratio, the views,
the abstract's size and 360 pins against release 1.2's (``make
lef-match``), the chain rules, the bus plan, the mutant proofs, the SI hold
study and the SRAM windows (all 24 inside at SS and FF) passed. Not run: a
``--release`` sign-off, since the port-register skew is open.
