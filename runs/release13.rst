..  ---------------------------------------------------------------------------
..  release13.rst
..  Release 1.3 runs: roll-in and scan-path hold recovery
..  ---------------------------------------------------------------------------

=====================================
Release 1.3 runs
=====================================

1 Runs
======

Release 1.3 takes the layer disable of release 1.2 into the RTL and builds
the block again from synthesis, with the scan chains reordered along the
clock tree's leaves and a hold margin of its own for the SI pins between
flip-flops. The study that chose these fixes is in ``runs/si_hold_study.rst``.
Every run used eight threads unless the table says otherwise.

The following table gives what each run reached.

=====  =============================================  =============================================
Run    Command and commit                             Result
=====  =============================================  =============================================
42     ``make groute`` in a working tree on           SI hold buffers 33 at global route, all hold
       ``89288bc`` with the flow changes              buffers 2,696, setup +12.1 ps, overflow 0
43     ``make gds`` at ``10e3c68`` on run 42's        stopped at global route, together with run
       databases                                      44's first start
44     ``make signoff`` from a clean checkout of      GDS, views, every own check passed; sign-off
       ``10e3c68`` into an empty build folder         28 passed, ``record`` failed before
                                                      ``--record``; setup +3.7 ps at SS
45     ECO setup round on run 44's ``5_3_eco``, as    ``RSZ-0074`` in ``repair_timing``
       the first round, working tree
46     The same without buffering and cloning, and    ``RSZ-0074`` in ``repair_timing`` in each
       after a full global route, four threads each
47     ECO repair round on run 44's ``5_2_droute``,   setup +3.7 ps after extraction, 124 nets
       VT swaps keeping their wires, working tree     routed again
48     ECO repair round on run 44's ``5_2_droute``,   setup +9.4 ps after extraction
       setup target 40 ps, working tree
49     ``signoff run --record`` at ``49852a2`` on     SIGNOFF PASS, 28 passed, record written
       run 44's build
50     ``signoff run --release`` at ``59b44de`` on    SIGNOFF PASS, 29 passed (section 5)
       run 44's build
=====  =============================================  =============================================

Run 44 started at 04:37 and was stopped at the tree stage when run 43, which
had been started from the same shell, was ended by its process group. It was
started again in the same checkout and build folder 17 minutes later, where
make took synthesis through detailed placement from their content stamps
and rebuilt everything after them. It then took 2 h 5 min to the end of the
own checks, with a largest resident set of 14.7 GB.

2 Roll-in
=========

``rtl/``, ``model/``, ``tb/``, ``tests/cases/`` and ``design.json`` are what
release 1.2's patches made of release 1.1's sources, with the layer test's
five vector files read from ``tests/cases/``. The testbench equals the locked
copy. The qualified crossing entry of ``u_cdc.layer_disable_hold_q``, the
three mutant proofs and the comparison of the abstract with release 1.2's
(``make lef-match``, against ``tests/cases/release_1_2_pins.txt``, written by
``scripts/lef_pins.py`` from the abstract of run 40) are in the base. The
ECO's folder, configuration, make rules and CI steps are not. On the rolled-in
RTL, ``make test`` gave ``lock``, ``design``, ``bench`` (16 of 16),
``mutants`` (26 of 30, 19 of 20 in control) and ``coverage`` (100% of 1,070
lines and 427 branches). ``bash .ci/run`` on a clean checkout of ``22c6948``
with an empty home folder passed 8 of 8 steps in 13 min 56 s, and on
``10e3c68``, with the chain rules, in 15 min 35 s at four threads.

3 Flow changes
==============

The tree stage is split in three stages, each with its database:

* ``flow/cts.tcl`` builds the tree, swaps the chain ends and gives the late
  reset synchronizers their leaf (``4_1_tree.odb``);
* ``flow/reorder.py`` reorders the chains along the leaves
  (``4_2_reorder.odb``);
* ``flow/cts_repair.tcl`` repairs setup, then hold of every endpoint but the
  SI pins between flip-flops at 10 ps, then those SI pins alone at 5 ps
  (``4_1_cts.odb``).

Global route repairs in the same two passes, and the first ECO round after
routing leaves the SI pins to the round at FF. Each pass takes the other
endpoints out by a hold false path, which ``unset_path_exceptions`` removes
after it (the installed OpenROAD has no ``reset_path``), and the logs show
the SI pins' worst hold before, during and after each pass:

.. code-block:: text

   SI pins between flip-flops: 5885, from a scan_in port: 9
   Worst SI hold before the repair: -14.5 ps at u_divider.held_corr_i_q[48]$_DFFE_PP_/SI
   Worst SI hold with SI taken out: none
   Worst SI hold with SI restored: -14.5 ps at u_divider.held_corr_i_q[48]$_DFFE_PP_/SI
   Hold endpoints other than SI: 7746
   Worst SI hold after its own pass: 5.3 ps at u_staging.handoff_x[14]$_DFFE_PP_/SI

The reorder gave these hops (``reorder.log`` of run 44):

.. code-block:: text

   Hops before:                                  Hops after:
     chain  flops   leaf  adjacent  other          chain  flops   leaf  adjacent  other
       all   5894   2754      1531   1600            all   5894   5474       347     64
   clk chain lengths [713, 708, 704, 708, 706, 715, 705, 707], mean 708.2, hclk chain 228

Run 42 was judged at the tree stage and at global route before routing in
detail. The following table gives its figures against run 40 (release 1.1's
stages of release 1.2's build).

=========================================  ==================  ==================
Figure                                     Run 40              Run 42
=========================================  ==================  ==================
SI hold buffers, tree stage                2,168               22
All hold buffers, tree stage               3,948               1,706
SI hold buffers, global route              4,110               33
All hold buffers, global route             6,956               2,696
Setup at global route (flow, SS)           +3.2 ps             +12.1 ps
Hold at global route (flow, FF)            +8.0 ps             +3.7 ps
Global route overflow                      0                   0
Cells at global route                      65,296              61,307
=========================================  ==================  ==================

Run 44 repeated run 42's figures at both stages to the digit.

4 Failures on the way and their fixes
=====================================

**Setup at SS.** Run 44 ends at +3.7 ps at SS, against +18.8 ps in release
1.2 and the bar of +15 ps. The worst path runs from
``u_ref_fifo.read_pointer_q[0]`` on a late ``clk`` leaf (376.4 ps) to
``u_wgt_addr.read_enable[1]`` behind the staging gate (273.7 ps). Global
route estimated it at +15.6 ps and extraction after detailed routing gave
-4.3 ps. Of the 19.9 ps, 16.4 ps are skew (launch 39.3 ps earlier, capture
55.7 ps earlier) and 11.0 ps data path, less 7.5 ps of setup time. The first
ECO round repaired setup to its 20 ps margin in its own view, mostly by 73
threshold-voltage swaps, and extraction after its reroute gave +3.7 ps.
Three trials looked for the cause:

* A second repair round on the ECO's own extraction, as the first round
  (run 45), and without buffering and cloning moves or after a full global
  route (run 46), stopped each time
  in ``repair_timing`` with ``RSZ-0074 Failed to build tree from global
  routes for pin 'u_ref_fifo.read_pointer_q\[1\]$_SDFF_PN0_/QN'``.
* Keeping the wires of cells whose swap kept their outline and pins (run 47)
  cut the rerouted nets from 265 to 124 and left setup at +3.7 ps, so the
  reroute is not the cause.
* A setup target of 40 ps in the first round (run 48) reached +40.0 ps in
  the repair's view and +9.4 ps after extraction, with the worst path moved
  to ``u_ctrl.core_corr_threshold[0]`` to ``u_divider.held_energy_q[78]``.

A net that the repair changes is timed on its global route from then on,
which is the known limit of OpenROAD's repair after detailed routing, and on
this layout that estimate is 20 to 30 ps optimistic on the worst paths. No
trial reached the bar, and no change from them is in the flow. The miss
stands in ``signoff/pending`` with its figure.

**Slew at global route.** Run 42 left one slew of 329 ps against 320 ps on
``u_error.error_sum_q[5]/SI``, the head of chain 4, 159 um from its
``scan_in`` buffer. The ECO round's ``repair_design`` repaired it, and
sign-off's ``electrical`` passed with no pin over.

**Hold buffer counts.** ``RSZ-0032`` reported 5 and 3 hold buffers at global
route where the database gained 990, and 1,552 and 14 at the tree stage
where it holds 1,706. Every count below is taken from the databases by
``scripts/hold_buffers.py`` and ``scripts/si_hold_stages.py``.

5 Sign-off
==========

The sign-off run of run 44 gave every check but ``record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  drc          3 of 3 items passed, 587 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  routing      5 of 5 items passed, 720 s
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 8002.4, recorded as 8316.2 (within 166)
           fail excepted_endpoints: 600, recorded as 584 (within 0.02)
   SIGNOFF FAIL mottramite_evm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures were release 1.1's (run 30). The standard-cell area is
314 um2 below its 8,316.2 um2, with the hold buffers that the reorder saved,
and the excepted endpoints rose from 584 to 600 with the rolled-in RTL. ``--record`` wrote the
new rows (run 49) and ``--release`` judged them (run 50).

The ``--record`` run (run 49) at ``49852a2`` gave:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mottramite_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``--release`` run (run 50) at ``59b44de``, which is release 1.3, gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 259 s
   PASS  slack        42 of 42 items passed, 313 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


6 Before and after
==================

The following table compares run 44 with release 1.2 (run 36, whose figures
run 40 repeated). Timing is sign-off's with the final SPEF.

=========================================  ===================  ===================
Figure                                     Run 36 (release      Run 44 (release
                                           1.2)                 1.3)
=========================================  ===================  ===================
Placed cells                               65,456               61,322
Standard-cell area (um2)                   8,333.6              8,002.4
Utilization                                52.1%                51.4%
Hold buffers, all                          7,021                2,733
Hold buffers on SI pins                    4,168 (and 530       35
                                           shared with logic)
Setup, ``clk``, SS / TT / FF (ps)          +18.8 / +121.6 /     +3.7 / +117.3 /
                                           +171.2               +166.2
Setup, shift mode, SS (ps)                 +620.1               +576.0
Hold, SS / TT / FF, both modes (ps)        +19.1 / +12.0 /      +19.6 / +10.2 /
                                           +8.3                 +4.6
Port-register skew, worst corner (ps)      28.9                 36.7 (FF)
Clock pin slew at TT (ps)                  49.0                 44.7
Static IR drop, VDD / VSS                  1.29% / 1.27%        1.29% / 1.27%
Power on the workload, TT (mW)             186.61               186.45
Standard cells at full load, TT (mW)       27.23                26.91
Standard cells disarmed, TT (mW)           3.04                 3.07
Idle ratio, TT (SS)                        11.16% (14.13%)      11.39% (14.25%)
Wire length (um)                           410,506              408,885
Router markers, DRC, LVS                   0, pass, pass        0, pass, pass
Scan chains, flip-flops                    9, 5,894             9, 5,894
Latencies (cycles)                         13 and 3             13 and 3
=========================================  ===================  ===================

The worst hold at TT and FF is now on SI pins between flip-flops on one leaf
(``u_equalizer.corr_q[5]`` to ``u_equalizer.corr_q[1]`` at FF), which the
SI margin of 5 ps leaves closer to the limit. The port-register skew rose by
7.8 ps, because the new placement put ``u_wgt_load.complete_q`` on a late
leaf, and stays within its 47 ps limit.

The idle ratio did not fall. ``scripts/idle_classes.tcl`` on run 44's final
netlist and SPEF at TT splits the two windows by cell class:

.. code-block:: text

   disarmed window                                   load window
   CLASS clock             855 cells   1.3735 mW     5.1561 mW
   CLASS hold_buffer      2733 cells   0.4582 mW     0.5523 mW
   CLASS logic           45359 cells   0.1608 mW     8.4679 mW
   CLASS port_buffer       219 cells   0.0815 mW     0.0381 mW
   CLASS register         5902 cells   0.7513 mW     8.0619 mW
   CLASS repair_buffer    6254 cells   0.2411 mW     4.6345 mW

Release 1.2's hold buffers drew 0.4401 mW in the disarmed window (7,021
cells). The SI buffers toggled little while disarmed, because their
flip-flops sit behind closed clock gates, and the buffers that remain are on
D and logic paths of the free-running clocks, whose class count rose from
1,981 to 2,385 (``register_d`` and ``logic``). The load window fell by 0.31
mW, so the ratio rose by 0.23 points and stays within its 15% limit.

7 Hold buffers by stage and class
=================================

The following table gives the hold buffers whose name first appears in
each stage database (``make si-hold-study``), all classes and SI class.

=========================  =====================  =====================
Stage                      Release 1.2 (run 40)   Release 1.3 (run 44)
=========================  =====================  =====================
Tree stage                 3,948 (SI 2,168)       1,706 (SI 22)
Global route               3,008 (SI 1,942)       990 (SI 11)
First ECO round            59 (SI 58)             37 (SI 2)
Round at FF                0                      0
Functional ECO             6 (SI 0)               --
Final database             7,021 (SI 4,168)       2,733 (SI 35)
=========================  =====================  =====================

The following table gives the final database's hold buffers by the class of
the pins that they delay (``make hold-buffers``).

=============  =====================  =====================
Class          Release 1.2 (run 40)   Release 1.3 (run 44)
=============  =====================  =====================
register_si    4,168                  35
register_d     820                    759
sram           293                    266
logic          1,161                  1,626
mixed          579 (530 with SI)      47 (none with SI)
=============  =====================  =====================

The ``logic`` class rose because buffers that release 1.2 shared between
an SI pin and a logic branch of the same net are now needed on the logic
branch alone.

8 SI hold slack at FF
=====================

The following table gives the hold slack of the 5,894 SI endpoints at FF on
the final database with its SPEF (``make si-hold-study``), in ps.

=====================  =====  =====  =====  ======  =====
Build                  Min    p1     p5     Median  Mean
=====================  =====  =====  =====  ======  =====
Release 1.2 (run 40)   8.3    12.3   14.7   22.7    23.3
Release 1.3 (run 44)   4.6    9.6    12.8   17.0    18.5
=====================  =====  =====  =====  ======  =====

Of run 44's SI endpoints, 5,474 are launched on the capturing flip-flop's
own leaf, 347 on an adjacent leaf and 64 on another, and 24 carry hold
buffers, 8 of them chain heads fed from a ``scan_in`` port.

9 Not checked and open
======================

* Setup at SS is +3.7 ps against the bar of +15 ps (section 4, and
  ``signoff/pending``).
* The reorder adds 3.9 mm of SI wire (13.0 to 16.9 mm over the nine
  chains), with 7 hops over 100 um, the longest 219 um, between gated
  subtrees and at the fixed chain ends.
* The routed SRAM arrivals are reported against their windows by ``make
  sram-windows``, and are not a bar (Mottramite-EVM design review, R55). In
  run 44 all 24 lie inside them at SS and at FF.
* Runs 45 to 48 ran in working trees on copies of run 44's databases, and
  none of their changes is committed.
