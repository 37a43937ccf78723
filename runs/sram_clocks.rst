..  ---------------------------------------------------------------------------
..  sram_clocks.rst
..  SRAM clock schedule and hold-buffer recovery
..  ---------------------------------------------------------------------------

=====================================
SRAM clock schedule and hold repair
=====================================

1 Result
========

Run 30 is ``make signoff`` from a clean checkout of ``d84a117`` (RTL
``53bc042``) at eight threads. Its sign-off run passed every check but
``record``, because the standard-cell area had fallen by more than 2% of
the recorded figure:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail cell_area_um2: 8316.2, recorded as 8572.2 (within 171)
   SIGNOFF FAIL mottramite_evm (not signed off): 27 passed; failed: record

``signoff run --record`` on the same build, from the project's checkout with
``signoff/pending`` empty, renewed ``runs/signoff.csv`` and gave:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mottramite_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on commit ``ce37aea``, which holds run 30's
record, gave SIGNOFF PASS with 29 checks passed, and release 1.1 is that
commit.

Every script of ``make own-checks`` passed on run 30 but the failing case
of the SRAM clock check: eight extra buffers put the grid sum column at
+259.7 ps, inside its window (+267 ps then), so ``make cts-clocks-bad`` did
not fail. The case now uses twelve buffers, and ``make cts-clocks`` and
``make cts-clocks-bad`` passed on run 30's database afterwards, the bad case
at +333.9 ps. Setup at SS is
+22.2 ps, against the +15 ps asked of this release, and hold is +10.0 ps at
FF, its worst corner. The flow took 1 h 40 min from synthesis to the final
database on this machine.

The following table gives run 23 against runs 26 and 30, from the sign-off
runs and from the same scripts on each run's stages.

==============================  ================  ================  ================
Figure                          Run 23            Run 26            Run 30
==============================  ================  ================  ================
Setup, clk at SS (sign-off)     +22.4 ps          +2.0 ps           +22.2 ps
Hold, worst (sign-off)          +6.0 ps, FF       +10.1 ps          +10.0 ps, FF
Cells, routed (sign-off)        68,834            --                65,333
Standard-cell area, routed      8,572.2 um2       8,329.4 um2       8,316.2 um2
Wire length (sign-off)          415,831 um        411,079 um        409,482 um
Hold buffers, global route      10,493            7,120             6,956
Hold buffers, final database    10,530            7,200             7,015
SRAM-input hold buffers,        927 (+172         299 (+91          293 (+49
global route                    mixed)            mixed)            mixed)
Standard cells, TT, load        27.45 mW          --                27.18 mW
Standard cells, TT, disarmed    2.87 mW           --                3.02 mW
Idle ratio, TT (SS)             10.47% (13.62%)   --                11.10% (14.07%)
Workload power, TT              186.7 mW          186.6 mW          186.6 mW
Port-register spread, SS,       22.7 ps           34.2 ps           23.4 ps
before routing
Port-register spread,           23.1, 25.7,       --                23.6, 26.3,
sign-off, SS, TT, FF            27.2 ps                             27.7 ps
Clock pin slew, TT, sign-off    39.4 ps           --                49.0 ps
==============================  ================  ================  ================

The workload power is sign-off's average over the whole workload run
(19,052 ns, ``test=workload``) at TT, of which 169.9 mW is the macros'
estimate, so it is not to be read against the load window's standard-cell
figure.

2 Cause of the late grid branch
===============================

The tree of run 23 was read from its clock-tree database
(``4_1_cts.odb``) on placement parasitics at SS, pin by pin from the
``clk`` port to the grid macros. The tree builder treats every clock gate as
a sink of a tree of its own and balances each gate's subtree against the
register tree with delay buffers (``CTS-0033``, 38 delay buffers). The grid
store's gate stood behind twelve buffers, eight of them delay buffers:

.. code-block:: text

   clkbuf_1_1_0_clk                 BUFx12f   (228.4, 71.5)    83.1 ps
   delaybuf_10_clk .. delaybuf_13   BUFx12f   (239.8, 71.3)   112.0 .. 172.7 ps
   clkbuf_leaf_5_clk                BUFx8     (237.4, 52.4)   206.3 ps
   delaybuf_3, 0, 1, 2_clk          BUFx12f   (243.5, 49.7)   251.4 .. 315.3 ps
   u_grid.u_grid_clock_gate.u_icg   ICGx1     (283.9, 55.4)   343.3 ps, GCLK 380.7 ps
   clkbuf_0_u_grid.gated_clk        BUFx12f   (284.0, 55.1)   381.1 ps
   clkbuf_sram_column_0             BUFx12f   (274.9, 72.4)   419.0 ps
   clkbuf_sram_u_grid..._est_l0     BUFx8     (267.9,142.3)   464.2 ps
   u_grid.u_grid_est_l0.u_ram/clk                             519.6 ps

The four delay buffers ahead of ``clkbuf_leaf_5_clk`` are shared with the
error unit's, lane 3's and the reference slice's gates. The last four serve
only the grid store's gate and the lane 3 bank 1 station gate. The
following table gives the gated branches of the ``clk`` tree with the same
subtree as the grid store's, each gate's delay buffers and its registers'
mean arrival (clk register mean 364.3 ps).

===========================================  ======  =============  ===========
Gate                                         Delay   Gate input     Registers,
                                             bufs    (ps)           mean (ps)
===========================================  ======  =============  ===========
``u_grid.u_grid_clock_gate``                 8       343.3          440.2
``u_wgt_store`` lane 3 bank 1 station        8       342.5          439.9
``u_wgt_store`` lane 3 bank 0 station        5       281.3          379.6
``u_wgt_store`` lane 2 bank 0 station        5       282.5          383.1
``u_wgt_store`` lane 0 bank 0 station        4       264.2          360.6
``u_wgt_store`` lane 0 bank 1 station        4       250.0          357.9
===========================================  ======  =============  ===========

Gates of the same two-level subtree got four or five delay buffers and
arrived within 19 ps of the mean, while the two gates behind
``clkbuf_leaf_5_clk`` got the shared four and four more of their own and
arrived 76 ps after it. Their surplus is exactly the shared chain: on top
of it they got the full count of four that their peers got alone. The gate
placement (at the centre of its registers), the depth below the gate (two
levels) and its load (23 registers) were those of its peers, so the cause
is the builder's latency balancing, not the branch. The grid macros then hung one column buffer and one
pin buffer below the gated root buffer, 139 ps below the gate's output, so
they arrived 155 ps after the mean.
3 SRAM clock schedule
=====================

The windows and targets are derived in the specification, section 10.5,
from run 23's routed paths. The clock tree stage now measures each column
at a first tap and moves the tap by the error, predicting a tap's column
from its arrival and its wire to the column buffer. Five trials of the
stage on run 23's placed database (run 25) set the method:

1. The grid columns tapped at the gate's output still came 153 ps after
   the register mean, because the ICGx1 then drove two column wires, and
   its output went from 331.6 to 382.5 ps. The gate must take its clock
   earlier.
2. With the gate fed 154 ps earlier and four delay buffers ahead of its
   registers, the grid columns came within 8 ps of their targets, and the
   clock tree stage's hold repair put 193 buffers on SRAM inputs against
   922 in run 23. Lanes 2 and 3 came 2 to 6 ps below their first lower
   bounds at SS, and the grid sum column 4 ps below at FF, so the targets
   were set for each column's earliest pin, the bounds were taken from
   routed arrivals (R28), and the FF window was set by hold alone.
3. Comparing arrivals alone, lane 2's column took a tap 140 um away on the
   observation slice's gate chain and came 40 ps above its target. Taps are
   now predicted with their wire and kept within 80 um, and the best
   measured tap is kept.

The taps of a branch lie one buffer stage apart, about 20 to 25 ps at SS,
and a tap never puts a column more than 3 ps below its target. A column
therefore lands up to one stage above its target where no tap is nearer.
From run 29 on, each column's wire is driven by a BUFx4 at the tap
(section 5), and the column is measured with it.

The following table gives run 30's SRAM clock arrivals in ps from the
``clk`` register mean, after the tree on placement parasitics
(``make cts-clocks``) and routed with the extracted parasitics
(``make clock-tree``), against the windows of the specification, section
10.5.

==========  ==========  ==============  ==============  ==============  ==============
Column      Window      Before routing  Before routing  Routed, SS      Routed, FF
            at SS       SS              FF
==========  ==========  ==============  ==============  ==============  ==============
Lane 0      -22, +110   -17.5 to -5.8   -11.9 to -0.8   -27.9 to -20.3  -16.6 to -9.6
Lane 1      -42, +117   -28.7 to -17.2  -19.8 to -8.8   -26.1 to -17.7  -16.7 to -8.9
Lane 2      -19, +140   -10.4 to +1.0   -6.8 to +4.1    -16.8 to -10.6  -8.4 to -2.6
Lane 3      -3, +177    +2.2 to +13.7   +1.1 to +12.2   -4.6 to +1.8    -2.1 to +4.0
Grid est    -17, +250   +8.0 to +8.7    +8.1 to +8.8    -5.3 to -4.8    -2.5 to -2.0
Grid sum    -3, +265    +16.1 to +17.2  +8.0 to +9.1    +15.4 to +16.5  +7.1 to +8.1
==========  ==========  ==============  ==============  ==============  ==============

Every pin lies inside its window at SS and FF before routing, where the
windows are checked, and the FF window is -100 to +40 ps for every column.
Routing moved most columns up to 14.5 ps earlier against the register
mean, so lane 0 lies up to 5.9 ps below its lower bound after routing. That bound keeps 50 ps for routing and the ECO, and setup into
the lane 0 macros, like every setup path in sign-off, keeps at least
+22.2 ps.

4 Hold repair
=============

Release 1.0 repaired hold at global route with one 20 ps margin. The margin
is now set for each endpoint class from a comparison of the two views of
run 23's global-route database: its own estimate, and the extracted SPEF of
its detailed route, which has the same netlist (``make hold-margin``,
``scripts/hold_margin.tcl``). The following table gives the hold slack that
extraction took at FF on the 12,101 endpoints below 60 ps in either view.

=============  ========  =====  =====  =====  =====  ==========
Class          Compared  Mean   p95    p99    Max    Margin
                         (ps)   (ps)   (ps)   (ps)   (ps)
=============  ========  =====  =====  =====  =====  ==========
SRAM inputs    1,636     3.4    17.8   24.9   39.3   25
Register D     4,280     1.5    5.4    12.6   21.5   15
Register SI    5,854     0.8    4.4    10.7   21.3   15
Port paths     331       5.1    11.4   22.1   25.5   25
=============  ========  =====  =====  =====  =====  ==========

Each margin is the 99th percentile rounded up to 5 ps. The largest SRAM
losses are on the weight banks' ``ce_in`` pins, which kept 32 to 56 ps
after extraction. ``repair_timing`` takes one margin, so the flow gives it
the smallest (15 ps) and adds the rest as hold uncertainty on the clock
pins of the SRAMs and of the 485 registers that capture from an input
port. A pin's uncertainty replaces its clock's for setup as well, so the
setup figure is set on the same pins, and both are put back after the
repair. A trial on a clocked database showed the SRAM write-data slack
10 ps lower under the margins and its setup slack unchanged. The second ECO
round at FF stays the last repair, with its 3 ps margin.

The same comparison on run 30's own global route and detailed route gave
the following losses, each within the margin of its class at the 99th
percentile:

.. code-block:: text

   MARGIN sram 1474 1.8 12.9 18.6 36.9
   MARGIN register_d 4329 1.4 4.8 11.2 19.4
   MARGIN register_si 5860 0.7 4.1 10.0 25.1
   MARGIN port 343 2.9 11.3 17.0 24.4

The following table gives the hold buffers by endpoint class
(``make hold-buffers``) after global route, after the ECO rounds and in the
final database. A buffer that serves endpoints of two classes is counted as
mixed. The final database of run 23 adds only fill to its ECO rounds, so its
count after the ECO rounds is its final count.

=====================  ================  ================  ================
Class                  Run 23, global    Run 30, global    Run 30, after
                       route             route             ECO and final
=====================  ================  ================  ================
SRAM inputs            927               293               293
Register D             493               820               820
Register SI            5,741             4,110             4,168
Logic                  2,122             1,154             1,155
Mixed                  1,210             579               579
Of which with SRAM     172               49                49
All                    10,493            6,956             7,015
All, final database    10,530            --                7,015
=====================  ================  ================  ================

The bus plan counts a buffer once for every bit behind it. By that count
the SRAM write data carried 4.24 hold buffers a bit on the 256 weight-bank
bits, 4.21 on the 61 grid estimate bits and 2.20 on the 64 grid sum bits
in run 30, about 1,480 in all, against 7.78, 11.95 and 6.66 (about 3,150)
in run 23. What remains is set by the macros' 50 ps input hold at FF: with
a column at the register mean, a write path of about 100 um still needs
about 50 ps more than its wire and buffers give, or three to four BUFx2 at
FF, and the lower bounds of the windows (setup into the macros) keep the
columns from coming earlier.

5 Setup at SS
=============

Run 26 left setup at SS at +2.0 ps against run 23's +22.4 ps. Both were
rebuilt to global route on one machine from clean checkouts (run 27 at
``e913137``, which repeated run 26's global route to the digit, and run 28
at ``45c5912``) and read pin by pin.

The equalizer's branch, where run 26's worst path lay, was built the same
in both: its 37 leaves arrived at 321.8 to 336.8 ps at SS on placement
parasitics in each, to the tenth of a picosecond. The 41 ps between launch
and capture on that path is the 5% OCV derate on 330 ps of insertion, not a
change of the tree.

The register tree had moved. The lane 1 column took its tap on
``clk_regs`` 66 um away and the lane 3 column on ``clknet_1_1_0_clk_regs``,
and their wires loaded the trunk of every register below it. The following
lines give the clock path of the loader's ``complete_q`` register, run 28
against run 27.

.. code-block:: text

   run 28  clkbuf_regs_0_clk/Y     1   4.2 fF  10.2 ps  222.9 ps
           clkbuf_0_clk_regs/Y     2  16.4 fF  24.4 ps  247.5 ps
           clkbuf_leaf_8_clk_regs  20 21.0 fF  45.1 ps  382.2 ps
           complete_q/CLK                               385.9 ps
   run 27  clkbuf_regs_0_clk/Y     2  15.8 fF  23.7 ps  226.4 ps
           clkbuf_0_clk_regs/Y     2  16.4 fF  24.8 ps  258.2 ps
           clkbuf_leaf_8_clk_regs  20 21.0 fF  45.4 ps  397.8 ps
           complete_q/CLK                               401.4 ps

Every leaf below ``clk_regs`` came 14 to 16 ps later, and the loader's
control registers stood 34.2 ps after the port registers' mean. With the
port margin of 25 ps at global route, their input paths from ``wgt_tlast``
and ``wgt_tvalid`` took nine hold buffers, four from the clock tree stage
and five from global route. The setup repair at global route had met its
20 ps margin, and the hold repair after it then took those paths to
-6.2 ps, because ``repair_timing -hold`` puts a buffer wherever setup stays
positive unless it is given a setup margin of its own:

.. code-block:: text

   Startpoint: wgt_tlast (input port clocked by clk)
   Endpoint: u_wgt_load.complete_q$_SDFF_PN0_
                         518.0  903.0 ^ input external delay
        1    1.9   20.2   31.9  938.9 ^ hold21187/Y (BUFx2_ASAP7_75t_R)
        1    2.0   20.9   33.5  972.9 ^ hold17590/Y (BUFx2_ASAP7_75t_R)
        ...
        1    0.9   10.0   19.1 1260.1 ^ hold17669/Y (BUFx2_ASAP7_75t_SL)
                                 -6.2   slack (VIOLATED)

Three changes followed, all in the next run (``d84a117``):

1. Each column is now tapped through a BUFx4 at the tap net's pin nearest
   the column, which drives the wire to the column buffer. The tap net
   carries one input pin instead of the wire.
2. The hold repair at global route keeps the 20 ps setup margin, so that a
   hold buffer never takes a path below what routing and the ECO need.
   What it leaves is repaired by the ECO on extracted parasitics.
3. The ECO's repair round repairs setup at SS to 20 ps on the extracted
   parasitics, the release's 15 ps plus 5 ps for the nets that it routes
   again, and its hold repair keeps the same margin. The second round at FF
   alone stays the last repair.

Run 29 took run 27's placed database through the new clock tree stage at
eight threads and on at seven, and run 30 is the clean checkout of the same
commit at eight. Both gave the same figures at every stage that both
reached, as the following table shows for run 30 against run 27.

================================  ==================  ==========
Figure                            Run 27              Run 30
================================  ==================  ==========
Port-register spread, SS,         34.2 ps             23.4 ps
before routing
Hold buffers, clock tree stage    3,471               3,948
Hold buffers, global route        3,052               2,671
Setup at global route             -6.2 ps             +3.2 ps
Setup after detailed route        +1.7 ps (run 26)    +14.7 ps
Setup after the ECO, flow         +2.0 ps (run 26)    +22.2 ps
Setup in sign-off, SS             +2.0 ps (run 26)    +22.2 ps
================================  ==================  ==========

The ECO's setup repair found one endpoint under its 20 ps margin and
swapped one cell's threshold voltage. Its hold repair inserted 59 buffers,
and the second round at FF found nothing to repair. Sign-off's worst setup
path at SS is again in the equalizer
(``u_staging.handoff_dmrs`` to ``u_equalizer.tree_i_q[17]``).


6 What failed or went unchecked
===============================

- The SRAM-input hold buffers were not brought to a quarter of run 23's
  in three attempts. Run 26 (column taps and class margins) left 299 and 91
  mixed at global route, and run 30 (tap buffers and the setup margin of the
  hold repair) 293 and 49, 31.6% of run 23's 927 and 172. Run 31 took run
  30's clock tree database through the ECO rounds with the SRAM margin cut
  from 25 to 5 ps, since the ECO repairs the tail on extracted parasitics.
  It left 240 and 48 at global route (25.9%), and its ECO put its 120 hold
  buffers on other classes, so 240 and 48 remained, just above a quarter
  (232). Its setup after the ECO was +22.0 ps in the flow, with no sign-off
  run. By
  the bus plan's count, which counts a buffer once for every bit behind it,
  run 30 has about 1,480 against about 3,150 (47%). Most of the rest come
  from the clock tree stage's hold repair on placement parasitics, and they
  are set by the macros' 50 ps input hold at FF with the columns held by
  their lower bounds (section 4).
- After routing, lane 0's column lies up to 5.9 ps below the lower bound of
  its window at SS. The windows are checked before routing only.
- ``make cts-clocks-bad`` did not fail in run 30's own checks (section 1).
- The idle power ratio rose from 10.47% to 11.10% at TT and from 13.62% to
  14.07% at SS, within the 15% limit. Its cause was not looked for.
- Run 26's ``make cts-clocks`` printed ``CLOCK TREE FAIL 2`` at TT. Run 27
  repeated run 26 to the digit up to global route, and its
  ``make cts-clocks`` passed at all three corners, so the message was not
  seen again and its cause is not known.
- The grid gate's output slew (162 ps at SS in run 26, an ICGx1 driving
  two column wires) was not measured again in run 30. It drives no register
  clock pin.
- Before routing at SS, lane 3's column came 7.8 ps below its target and
  the grid sum column 6.1 ps above it, by the clock script. The tree stage
  measured lane 3 at 3.3 ps below, before the later columns, the reset
  leaves and the repair moved the register mean, so its rule of at most
  3 ps below the target holds only at the moment of tapping.
- Run 28 ran at seven threads from global route on, so its figures are
  close to run 23's, not equal to them, and it was not routed in detail.
