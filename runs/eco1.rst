..  ---------------------------------------------------------------------------
..  eco1.rst
..  Layer disable as an ECO on release 1.1
..  ---------------------------------------------------------------------------

=====================================
ECO 1: layer disable (release 1.2)
=====================================

1 Runs
======

ECO 1 adds LAYER_DISABLE (CONFIG bits [7:4], specification, section 13)
to release 1.1's routed database, run 30, without rerunning any stage of
its flow. Runs 32 to 35 were trials in working trees, each from run 30's
``final.odb``. Run 36 is ``make signoff`` from a clean checkout of
``515794c``, with ``build/mottramite_evm`` holding run 30's database, whose
stages make skipped because their content stamps were unchanged. The
checkout was moved to ``21eb05e`` and then ``b1f7834`` before its sign-off
steps. Those commits changed the ECO's sign-off configuration, its own-check
targets and ``runs/signoff.csv``, and no input of a stage. Release 1.1's
views were written again, as their make rules follow file dates, and
``make views-check`` passed on them. ``signoff run --record`` and then
``--release`` of the ECO ran on run 36's build at ``b1f7834``. The figures
below are sign-off's unless a script is named. Every run used eight
threads.

The ECO's files named below (``eco/eco1/``,
``signoff/mottramite_evm_eco1.toml`` and the ``eco1-`` make targets) are
those of release 1.2's commit ``50e49cc``. From release 1.3 the layer
disable is part of the RTL, and they are no longer in the main line.

The following table gives what each run reached.

=====  ==========================================  ==========================================
Run    Reached                                     Outcome
=====  ==========================================  ==========================================
32     edit, detailed route                        stopped after 14 min with DRT-1231 on a
                                                   release pin beside a new cell
33     edit, detailed route, repair                routed clean in 19 min, but setup -753.8 ps:
                                                   the new cells stood at the origin; repair
                                                   stopped with RSZ-3006; ``equiv`` failed on
                                                   ``u_error.saturated_enable``
34     edit, global-route estimate                 setup -46.5 ps, hold -20.4 ps on the new
                                                   write enables
35     edit to views, sign-off, own checks         0 markers, setup +18.8 ps, hold +8.3 ps;
                                                   sign-off failed ``frozen`` (an unused
                                                   exception) and ``record``
36     ``make signoff``                            ``signoff run --record`` and ``--release``:
                                                   SIGNOFF PASS
40     ``make signoff`` from an empty build        SIGNOFF PASS of both configurations,
       folder, release 1.1 from synthesis          every item as in run 36 (section 9)
41     ``--release`` on run 40's build             SIGNOFF PASS of both configurations
=====  ==========================================  ==========================================

2 Gate points
=============

Each gate stands ahead of a register, so that the register's setup slack in
release 1.1 pays for it. The estimate and sum write gates feed new
registers, ``u_divider.estimate_write_enable[0:3]`` and
``u_error.sum_write_enable[0:3]``, beside the released strobes
``u_divider.estimate_write[0:3]`` and ``u_error.sum_write[0:3]``. RB_INVALID
is gated at ``u_divider.event_rb_invalid``, SATURATED at
``u_cdc.event_pending_q[1]``, and the read-back at the ``ahb_hrdata[4]`` to
``[7]`` paths. The following table gives the setup slack at SS on each of
these, as ``make eco1-gate-slack`` measures it with the final SPEF: in run
30 at the released register, in run 36 at the register that the gate feeds.

===========================================  ===============  ===============
Gate point                                   Run 30 (ps)      Run 36 (ps)
===========================================  ===============  ===============
Estimate write, layer 0, 1, 2, 3             +85.7, +85.0,    +48.2, +47.5,
                                             +84.8, +84.3     +46.8, +45.7
Sum write, layer 0, 1, 2, 3                  +339.2, +337.7,  +295.7, +295.4,
                                             +338.9, +321.6   +293.4, +282.3
RB_INVALID event                             +67.1            +32.5
SATURATED event, ahead of the crossing       +516.8           +516.2
CONFIG read-back, bits 4 to 7                +438.6 to        +368.7 to
                                             +492.1           +418.1
===========================================  ===============  ===============

No gate stands after the last register before a macro pin. The released
strobes keep their loads on the chip enable, the address and the busy and
drain terms, and only the macros' write-enable pins move to the new
registers, through copies of the buffer chains that the release drives them
with.

3 Edit, route and repair
========================

``eco/eco1/edit.py`` removed the filler, added the 25 registers under the
names that synthesis of the patched RTL gives them, with their gates and
buffer copies, 117 cells in all, and linked each register into the chain
directly after the register that it copies:

.. code-block:: text

   ECO filler cells removed 756539
   ECO registers of the patched synthesis 5902, all present
   ECO nets of neighbouring cells routed again 871
   ECO cells added 117, nets changed 207, largest displacement 6.21 um
   ECO chain u_ctrl.core_yshift\[0\]$_SDFFE_PN0P_ -> u_ctrl.core_layer_disable\[0\]$_SDFFE_PN0P_ -> u_divider.held_energy_q\[3\]$_DFFE_PP_/SI

Detailed routing of run 36 ended clean, and the repair round added six hold
buffers on the new write-enable nets at FF:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -5.332 |  -9.475 | u_grid.u_grid_est_l0.u_ram/we_in
   final |       0 |       6 |            0 |    +0.0% |   8.351 |   0.000 | u_ctrl.core_corr_threshold[8]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 6 hold buffers.

RSZ-0062 and RSZ-0064 then reported the release endpoints
``u_divider.held_energy_q[41]`` (setup +18.8 ps, under the round's 20 ps
margin) and ``u_ctrl.core_corr_threshold[8]`` (hold +8.3 ps, under 10 ps),
which the round may not touch, since release cells are ``dont_touch``.
The stages of run 36 took 45 s for the edit, 14 min 46 s for detailed
routing, 16 min for the repair round with its routing, and 1 min 56 s for
fill, GDS and abstract, about 33 minutes of work from release 1.1's
``final.odb`` to the ECO's GDS. ``build/mottramite_evm_eco1/eco_time.txt``
gives 3,537 s, since it counts from the edit of the first start (section 4),
whose route was killed and started again.

4 Failures on the way and their fixes
=====================================

Run 32 stopped in detailed routing with
``[ERROR DRT-1231] Pin u_cdc.corr_threshold_hold_q\[3\]$_DFFE_PP_/SI does
not have access point``. A new cell abutting a release cell took the access
point of a release net whose wire was kept. The edit now also clears the
wires of every net on a release cell within one site and one row of a new
cell (871 nets), and ``route.tcl`` clears a reported net and routes again,
at most three times. No run since has needed that retry.

Run 33 placed the new cells near the origin, because the edit put each new
cell beside the cell that it joins as the database gave that cell's place,
and a new cell that the legalizer had not yet placed stood at the origin
there. Setup at SS came out at -753.8 ps. The edit now keeps its own table
of target places for new cells. Its repair stopped with ``[ERROR RSZ-3006] Failed to insert
buffer before loads for net eco1_net_90``, since ``repair_design`` splits
nets ahead of loads that are ``dont_touch`` release cells, so the round no
longer calls ``repair_design``. A sign-off run of ``equiv`` on the edit of
that time reported ``1 of 5903 registers' next states differ from the
synthesised netlist: u_error.saturated_enable``: its synchronous reset came
from the wrong reset net, and it now takes the nearest buffered copy of the
core reset.

Run 34 placed the new cells beside their logic, and the global-route
estimate gave -46.5 ps of setup, because each new write-enable register
drove its macro pin directly over the distance that the release covers with
a chain of buffers and inverters. The edit now copies that chain for the
gated path. Run 35 routed clean with +18.8 ps of setup and -5.3 ps of hold,
which the repair round mended.

Sign-off of run 35 failed ``frozen`` with ``fail listed: 1 frozen.except
names that match no change: FILLER_*``. The check leaves filler out of
placement by itself, so the exception is gone and the table's reason says
why. Its goals passed with cells_added 123, cells_moved 0, cells_removed 0
and nets_rerouted 891.

The first start of run 36 recursed without end in make, because the ECO's
rule for ``1_synth.v`` replaced the release's inside the sub-make that
synthesizes the patched RTL, and the second was ended by the kernel's
out-of-memory killer in detailed routing, while a rebuild of release 1.0
(section 6) ran beside it. ``eco1.mk`` now stays out of that sub-make, and
run 36 was started again alone.

5 Before and after
==================

Setup at SS lost 3.4 ps on a release path, and hold at FF 1.7 ps on
another. Both end on the leaf clock net ``clkbuf_leaf_7_clk_regs``, which
now also clocks the new ``u_ctrl.core_layer_disable`` registers. Its loads
rose from 25 to 26, and at SS the sink slew at
``u_ctrl.core_corr_threshold[0]`` from 41.8 to 45.9 ps, so that the launch
of the path to ``u_divider.held_energy_q[41]`` came 3.1 ps later (slack
+22.5 to +18.8 ps in an OpenSTA session on the two final databases), and
the capture of the scan path into ``u_ctrl.core_corr_threshold[8]`` later
as well (hold +11.8 to +8.3 ps at FF). Both stay within their limits.

The following table compares run 36 with run 30.

=====================================  ===================  ===================
Figure                                 Run 30 (release      Run 36 (release
                                       1.1)                 1.2)
=====================================  ===================  ===================
Placed cells                           65,333               65,456
Registers                              5,877                5,902
Standard-cell area (um2)               8,316.2              8,333.6
Utilization                            52.0%                52.1%
Setup, ``clk``, SS / TT / FF (ps)      +22.2 / +121.4 /     +18.8 / +121.6 /
                                       +171.3               +171.2
Setup, shift mode, SS (ps)             +629.3               +620.1
Hold, SS / TT / FF, both modes (ps)    +18.3 / +12.0 /      +19.1 / +12.0 /
                                       +10.0                +8.3
Port-register skew (ps)                27.7                 28.9
Clock pin slew at TT (ps)              49.0                 49.0
Static IR drop, VDD                    1.29%                1.29%
Power on the workload, TT (mW)         186.58               186.61
Idle ratio, TT (SS)                    11.10% (14.07%)      11.16% (14.13%)
Wire length (um)                       409,482              410,506
Router markers, DRC, LVS               0, pass, pass        0, pass, pass
Frozen: cells added, moved, removed,   --                   123, 0, 0, 0
resized
Frozen: nets rerouted                  --                   891
Scan chains, flip-flops                9, 5,869             9, 5,894
Latencies (cycles)                     13 and 3             13 and 3
=====================================  ===================  ===================

6 Idle ratio
============

The ECO's idle ratio is 11.16% at TT (3.038 of 27.225 mW) and 14.13% at
SS, within the 15% limit, from ``make eco1-idle-power`` on run 36's final
netlist with its SPEF. Against release 1.1 it adds 0.022 mW while disarmed,
0.017 mW of it in the 25 new registers, whose clock pins toggle on the free
clocks, as ``scripts/idle_classes.tcl`` splits the disarmed window by cell
class:

.. code-block:: text

   release 1.1 (run 30)                              ECO (run 36)
   CLASS clock             855 cells   1.3611 mW     855 cells   1.3664 mW
   CLASS hold_buffer      7015 cells   0.4401 mW    7021 cells   0.4401 mW
   CLASS logic           45022 cells   0.1695 mW   45114 cells   0.1695 mW
   CLASS port_buffer       220 cells   0.0825 mW     220 cells   0.0825 mW
   CLASS register         5877 cells   0.7406 mW    5902 cells   0.7572 mW
   CLASS repair_buffer    6344 cells   0.2223 mW    6344 cells   0.2223 mW

Release 1.1's ratio had risen from release 1.0's 10.47% (run 23) to 11.10%
(run 30). The power reports of the two disarmed windows at TT give:

.. code-block:: text

   run 23  disarmed 2.873 mW (clock 1.41), load 27.451 mW
   run 30  Sequential 0.7406  Combinational 0.8951  Clock 1.3803  (3.0162 mW), load 27.1852 mW

The clock group fell by about 0.03 mW, while the sequential and
combinational groups together rose from about 1.46 to 1.64 mW, and the load
fell by 0.27 mW. Of the 0.63 points of rise, about 0.52 come from the
disarmed power and 0.11 from the smaller load. To find where, release 1.0 was rebuilt from run 23's global-route database at
``45c5912`` and eight threads (run 37), and ``make idle-power`` gave 10.46% at
TT (2.8718 of 27.4505 mW), run 23's figure to within its rounding. Its
disarmed window by cell class, against run 30's above:

.. code-block:: text

   release 1.0 (run 37)
   TT idle window: standard cells 2.8718 mW (sequential 0.7395, combinational 0.7259, clock 1.4063)
   CLASS clock             848 cells   1.3812 mW
   CLASS hold_buffer     10532 cells   0.2665 mW
   CLASS logic           45023 cells   0.1757 mW
   CLASS port_buffer       220 cells   0.0794 mW
   CLASS register         5877 cells   0.7395 mW
   CLASS repair_buffer    6336 cells   0.2295 mW

The hold buffers carry the rise. Release 1.1 has a third fewer of them,
7,015 against 10,532, but they draw 0.440 mW while disarmed against
0.267 mW, 0.174 mW more, which is the whole rise of the combinational group
(0.726 to 0.895 mW). Registers, logic and the other buffers stay within
0.01 mW, and the clock cells fall by 0.02 mW. Release 1.1 moved hold buffers
off the SRAM inputs (927 to 293 at global route), whose data is still while
disarmed, and has more on register D inputs (493 to 820), so more of them
sit behind registers that the free clocks keep switching. That split by
endpoint class was not measured buffer by buffer.

7 Not checked
=============

- The copy of the late hold-word fault that passed the testbench at
  release 1.2 was not kept, so how it differed from the one in section 8,
  which fails, is not known.
- Mutants of the patched RTL: 26 of 30, at the bar, and 19 of 20 in
  control. The new survivor inverts bit 5 of the CLEAR row address, which
  no test can see, since CLEAR writes every row with zero in an order that
  the specification leaves free.
- The four-state run on the ECO netlist counts ``scan_out`` apart (530
  samples in run 36, the same as on run 30's netlist), because chain-end
  flops have no reset and ``scan_out`` follows them while ``scan_en`` is
  low. Every functional output was known.
- The ECO's incremental global route gives no overflow figure. Detailed
  routing ended with 0 markers.
- ``eco/eco1/route.tcl`` and ``repair.tcl`` repeat the flow's report lines
  of ``flow/detail_route.tcl`` and ``flow/eco.tcl``, which stay unchanged as
  release files.

8 Tests added after the release
===============================

Three parts were added at the end of ``test=layers`` in the patched
testbench, written from the specification. The release tests and the
earlier parts of ``test=layers`` are unchanged. The following table gives
them.

=================================  ===============================================================
Part                               What it does
=================================  ===============================================================
Both resets together               Armed with layers 1 and 2 disabled, ``rst_n`` and ``hresetn``
                                   asserted together for 20 ns, 2 to 10 subcarriers after an RB
                                   ends. CONFIG, STATUS and a disabled layer's sum word read in the
                                   first cycle after, every register at its reset value, the words
                                   of 3 RBs against the bench model, then an ARM with YSHIFT alone
                                   writes every layer.
Fabric reset in the ARM            ``hresetn`` alone at each ``hclk`` offset 0 to 7 from the ARM
                                   write, two past the measured end of the handshake (cycle 5),
                                   with LAYER_DISABLE 0x5 and 0xA in turn. Either outcome of the
                                   specification is accepted and checked for consistency, offset 0
                                   must lose the ARM and offset 7 must take it, and a symbol after
                                   the reset must be discarded. An ARM with CONFIG at its reset
                                   value then writes every layer.
Core reset in the ARM              ``rst_n`` alone at each ``clk`` offset 0 to 15 of the ARM. CONFIG
                                   reads as written in the first cycle after, and the next ARM takes
                                   the kept field.
Clock phases                       Ten ARMs, 0 to 9 ``hclk`` cycles after the clocks align, so that
                                   the toggle moves 118 ps against ``clk`` each time, LAYER_DISABLE
                                   alternating 0x5 and 0xA, each with a one-RB DMRS symbol and every
                                   layer's estimate word checked.
=================================  ===============================================================

Each part was run once against a copy of the patched RTL with a fault
planted in it, and failed. The faults were not committed. The following
table gives the faults and the first failing line.

=========================================  ==================================================================
Fault                                      First failing line
=========================================  ==================================================================
LAYER_DISABLE hold word captured one       ``ARM 1 hclk cycles after the clocks align, LAYER_DISABLE a:
``hclk`` cycle after the ARM strobe        disabled layer 1 estimate word of RB 0 reads 06cfd48e026503a0,
                                           expected 0000000000000000 as before ARM``
LAYER_DISABLE register without its         ``both resets while armed: CONFIG reads 00000060 in the first
fabric reset                               cycle after the resets, expected 0``
Armed copy that ORs in each new field      ``ARM after the fabric reset sweep: layer 0 estimate word of RB 0
                                           reads 0000000000000000, expected 056015fbfc0903f3``
LAYER_DISABLE register also reset by the   ``core reset 0 clk cycles into the ARM, first cycle after it:
core reset                                 register 0008 reads 00000001, expected 00000051``
=========================================  ==================================================================

The late hold word fails at delays 1 and 9 of the phase sweep. The same
fault also fails the earlier parts of ``test=layers`` (``layer 0 disabled,
silent reference: EVENTS 04, expected 00 under mask 0f``), which
contradicts the record of release 1.2 that the fault passed. The other
three faults also fail the earlier parts. With the added parts,
``test=layers`` takes 110 us of simulated time against 59 us before, under
a second on RTL.

Run 38 ran ``signoff run --only lock,design,bench,mutants,coverage`` and
``--only gatesim`` of ``signoff/mottramite_evm_eco1.toml`` with the added
parts on run 36's ECO build, which the testbench patch does not change:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     4 of 4 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 158 s
   PASS  gatesim      24 of 24 items passed, 192 s

The mutants and their survivors are those of run 36, so the added parts
kill no further mutant.

Run 39 is ``signoff run --release`` of both configurations on a checkout
of ``50e49cc`` with run 36's build, run side by side:

.. code-block:: text

   SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


The control survivor, the reference-store term with ``state_q == DRAIN``
stuck at 1, differs from the design only where ``beat_valid`` is 1 outside
ARM_OBSERVE, RUN and DRAIN. ``make mutant-proof`` and ``make
eco1-mutant-proof`` show by induction that no input sequence after a reset
reaches such a state. The cut holds ``evm_obs_in`` and ``evm_ctrl`` as the
top wires them, with every other input of the two modules free, and
compares every signal that leaves it. Plain output equivalence is not
inductive, so every register of the cut is proved equal too:

.. code-block:: text

   MUTANT PROOF PASS store: equivalent at every output of the cut, induction length 1
   MUTANT PROOF FAIL control: an output of the cut differs from reset

The second line is the failing case, a mutant with ``beat_valid`` stuck at
1 in the same term, which the bench kills. The CLEAR row survivor was not
given a proof, since it changes only the order of CLEAR's writes, which the
specification leaves free.

9 Rebuild from an empty build folder
====================================

Run 40 is ``make signoff`` at eight threads from a clean checkout of
``1b45ea8``, which differs from release 1.2's commit ``50e49cc`` in
documents only, into an empty build folder. It built release 1.1 from
synthesis, the ECO on its ``final.odb``, both sets of views, both sign-off
runs and both sets of own checks, and make ended with status 0 after
3 h 45 min. Release 1.1's flow took 1 h 39 min to its GDS, and
``eco_time.txt`` gives 2,080 s from release 1.1's ``final.odb`` to the
ECO's GDS. The largest process held 15.2 GB.

.. code-block:: text

   SIGNOFF PASS mottramite_evm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mottramite_evm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO time from the release database to GDS: 2080 s

The lock is not applicable there, since the checkout has no locked copies
beside it. The synthesized netlist and every database up to detailed
placement were equal to run 30's byte for byte. The tree stage's mirroring
pass then turned one hold buffer differently (``hold17447``, MY against R0):

.. code-block:: text

   run 30  [INFO DPL-0020] Mirrored 23423 instances
   run 40  [INFO DPL-0020] Mirrored 23424 instances

Every later stage gave the same router violation counts, and in release
1.1's ``final.odb`` every cell stands in the same place and orientation as
in run 30. The ECO's edit reported the same lines, and its repair round
again added six hold buffers. Every item of both sign-off runs reads as in
run 36's, apart from folder names, so the figures of sections 2 and 5
stand for run 40 too. The own checks gave the same figures, among them
scan shift through nine chains of 5,894 flip-flops, latencies of 13 and
3 cycles and an idle ratio of 11.16% at TT. ``make mutant-proof``,
``mutant-proof-bad`` and ``eco1-mutant-proof`` ran inside ``make signoff``
for the first time here.

Two release 1.1 survivors that the patched RTL keeps gained proofs at
``fe2929d``, after run 40. They were run on their own on run 40's checkout,
on the release and the patched RTL:

.. code-block:: text

   MUTANT PROOF PASS square_sum bit 34: tree bit 34 is 1 for every error_i and error_q, every counted sum holds it, and every next state and output is equal
   MUTANT PROOF PASS divider_term energy 393216: every next state and output is equal while each layer's reference energy is at most 393216

Their failing cases, bit 32 of the sum and a reference energy bound of
589,824, failed as they must. The scripts were reshaped at ``7a5c363``,
with the shared steps in ``correspondence.ys`` and ``steps.sh``, and gave
the same lines again. The divider's proof assumes the bound at the
divider's input, and derives it from the estimator's RTL (12 subcarriers of
two squared 8-bit parts) without proving it there.

Run 41 is ``signoff run --release`` of both configurations on a checkout
of ``fe2929d`` with run 40's build, run side by side:

.. code-block:: text

   SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make ir-map`` wrote ``runs/ir_drop.png`` again from run 40's release 1.1
tables, which are equal to run 36's. The map committed before was run 23's.
