..  ---------------------------------------------------------------------------
..  closure.rst
..  Closure of mottramite_evm within the frozen outline
..  ---------------------------------------------------------------------------

=====================================
Closure within the frozen outline
=====================================

1 Result
========

Run 23 is ``make signoff`` from a clean checkout of ``45c5912`` (RTL
``53bc042``) with an empty build folder, followed by ``signoff run --record``
on the same build because the run's main figures had moved from those
recorded for run 13. The first sign-off run failed only ``record``:

.. code-block:: text

   FAIL  record       15 of 23 items passed, 0 s
           fail setup_slack_ns: 0.022396, recorded as -0.033274 (within 0.0188)
   SIGNOFF FAIL mottramite_evm (not signed off): 28 passed; failed: record

and the run with ``--record`` wrote the new figures to ``runs/signoff.csv``
and passed:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mottramite_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The following table gives the classes that run 13 left open against
run 23, all from sign-off with extracted parasitics.

=====================================  ==================  ==================
Figure                                 Run 13              Run 23
=====================================  ==================  ==================
Setup, ``clk`` at SS (ps)              -33.3 (21 ends)     +22.4
Setup at TT, FF (ps)                   +83.6, +122.9       +143.4, +189.6
Hold at SS, TT, FF (ps)                +18.5, +15.5,       +15.3, +13.5,
                                       +3.25               +6.0
Port-register skew SS, TT, FF (ps)     83.7, 73.8, 68.1    23.1, 25.7, 27.2
Clock pin slew at TT (ps)              117.4 (51 pins)     39.4
Die area (um2)                         50,851.4            50,851.4
Cells, synthesized and routed          51,948, 63,645      53,033, 68,834
Utilization, routed                    51.4%               52.6%
Static IR drop, VDD and VSS            1.30%, 1.27%        1.29%, 1.27%
=====================================  ==================  ==================

The worst setup path at SS is now inside lane 3's multiplier
(``g_lane[3].u_lane.negate_q_first[3]`` to ``product_q_q[9]``), and the
worst hold path at FF is the weight port (``wgt_tdata[80]`` to
``u_wgt_load.beat_data_q[80]``).

2 Port paths
============

Run 13 missed setup at SS on the weight stream's ports, and its port paths
were listed again with ``scripts/port_paths.tcl`` on its final database and
SPEF. The script times without the 5% OCV of sign-off, so its slacks are
7 to 8 ps better than sign-off's. The following table gives the worst path of
each port group in run 13 and in run 23.

==========  ==================  ==================  ==============================================
Group       Run 13              Run 23              Path in run 23
==========  ==================  ==================  ==============================================
obs_in      -20.0, 35, 242      +161.8, 58, 39.3    ``obs_tvalid`` to ``u_obs_slice``
obs_out     not kept            +294.2, 1, 33.5     ``u_obs_slice.in_ready`` to ``obs_tready``
ref_in      +10.6               +39.8, 138, 15.4    ``ref_tvalid`` to ``u_ref_slice``
ref_out     not kept            +244.7, 1, 25.7     ``u_ref_slice.in_ready`` to ``ref_tready``
wgt_in      -25.2, 408, 156     +41.1, 15, 94.8     ``wgt_tvalid`` to the loader's port gate
wgt_out     not kept            +78.8, 1, 31.1      ``u_wgt_load.wgt_tready`` to ``wgt_tready``
ahb_in      not kept            +381.6, 38, 77.1    ``ahb_hready`` to ``u_cdc.grid_request_q``
ahb_out     not kept            +369.6, 1, 51.6     ``u_ahb.grid_half`` to ``ahb_hrdata[24]``
irq         not kept            +781.8, 1, 97.1     ``u_regs.irq`` to ``irq``
scan_in     not kept            +191.5, 1, 173.1    ``scan_in[4]`` to ``u_chest.rb_corr_q[65]``
scan_out    not kept            +188.9, 1, 137.5    ``u_cdc.grid_read_rb[6]`` to ``scan_out[5]``
==========  ==================  ==================  ==============================================

Each figure gives the slack at SS in ps, the fan-out of the port and the
distance in um from the pin to the first register. Run 13's figures of the
groups other than the three stream inputs, and the fan-out and distance of
``ref_in``, were not written to its run record, and its database was lost
with its machine. ``wgt_tvalid`` still reaches 95 um, to the clock gate of
the loader's port registers, with 41 ps to spare. The scan ports cross up
to 173 um with more than 188 ps to spare.

``wgt_tvalid`` enabled all 128 beat registers of the weight loader, and the
observation flags decided the weight address and the input register in the
cycle that they arrived, so both crossed up to 242 um with logic inside the
port budget. The RTL now puts a two-entry register slice next to the pins of
the observation and reference streams, and the weight loader registers each
taken beat with its index before the pairing registers use it. A two-entry
slice on the weight stream was tried first and failed the bench's weight
test:

.. code-block:: text

   BENCH FAIL at 6384.0 ns: swap took effect, or weight beats were taken,
   before the DMRS symbol

because a slice takes two beats after the loader stops for a pending swap,
and the interface document forbids that. The weight port therefore keeps its
ready register in the loader, where the stop is decided, and registers the
data behind it. The observation slice adds one cycle to the last sample's
path to its RB sum.

Global placement pulled the weight port registers up to 250 um from their
pins, toward the banks that they feed. A fence in global placement for the
port cells made the placer diverge (run 17):

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

so the scan stage now moves the port cells into a strip along their pins'
edge after global placement, and the repair stage legalizes them (run 19 on).
After that every stream register stands within 11 um of its pin's edge.

3 Clock tree
============

3.1 Leaves
----------

In run 13 the SRAM clock buffers hung on free-running register leaves, up
to 172 um away, so those leaves carried 100 um and more of wire. That wire
set the 117 ps of clock slew at TT and made the leaf late, and the port
registers on it (``u_ctrl``, ``u_core_reset_sync``) arrived 84 ps after the
port registers' mean. The tree is now shaped in four steps after the tree
builder, each judged on placement parasitics with ``make cts-clocks``
(``scripts/clock_tree.tcl`` at SS, TT and FF):

1. The SRAMs of a column share a column buffer fed from a trunk net of their
   own clock (run 15).
2. Registers more than 20 um from the median of their leaf move to a nearer
   leaf of the same branch, long-wire buffers on a leaf are fed from its
   parent, and leaves still wider than 60 um are split (runs 18 and 19).
3. Scan chain ends that arrive more than 15 ps from the stream port
   registers' mean change places with a near flip-flop of the same chain
   (run 20). The chains are cut by location before the tree exists, and in
   run 19 their ends fell on the lane 3, error unit and station branches, up
   to 75 ps late.
4. The reset synchronizers of ``clk``, whose reset comes from a port, get a
   leaf of their own fed one stage higher (run 20).

The following table gives the figures after each step.

==========  ==========================  ==============  ==============  ==============  ===============
Run         Tree                        Port skew SS    Port skew TT    Port skew FF    Slew TT (ps)
                                        (ps)            (ps)            (ps)
==========  ==========================  ==============  ==============  ==============  ===============
13          stock, SRAM stubs           83.7 (signoff)  73.8 (signoff)  68.1 (signoff)  117.4 (signoff)
15          SRAM columns                47.0            44.9            43.4            138.9
18          and leaf outliers, 1 pass   34.3            35.5            35.5            104.5
19          and 3 passes, long wires,   75.4            53.0            40.4            37.0
            splits, port cells
20          and chain ends, resets      20.8            24.6            25.8            36.4
21          and reset leaves            22.7            25.9            26.8            35.9
21, routed  sign-off, extracted         23.0            25.6            27.1            39.3
23          as run 21                   22.7            25.9            26.8            35.9
23, routed  sign-off, extracted         23.1            25.7            27.2            39.4
==========  ==========================  ==============  ==============  ==============  ===============

The 1,085 port registers of run 13 are 355 now, since the slices stand
between the ports and the units. Run 19 shows why the chain ends had to
move: the leaf steps took the slew from 138.9 ps to 37.0 ps, while the port
registers' spread grew, all of it on eight chain ends.

.. code-block:: text

   Port register over u_wgt_store.weight_word[495]$_DFF_P_/CLK    75.4 ps from the port mean
   Port register over u_error.stored_q[17]$_DFFE_PP_/CLK          54.1 ps from the port mean

3.2 SRAM clocks
---------------

The SRAMs are clocked after their registers on purpose: their address and
write paths cross the core from the weight address register and the loader,
while their read data goes only to the stations in their own pin channel
and to the back end's registers next to the grid macros. The following
table gives each SRAM column's clock arrival after the tree of run 23, on
placement parasitics (``make cts-clocks``), against the mean of the ``clk``
registers.

==================================  ==================  ==================
SRAMs                               SS (ps)             FF (ps)
==================================  ==================  ==================
Lane 0 banks                        +38 to +50          +28 to +39
Lane 1 banks                        +23 to +35          +14 to +25
Lane 2 banks                        +49 to +60          +28 to +39
Lane 3 banks                        +77 to +89          +54 to +65
Grid macros, est and sum            +144 to +160        +82 to +97
==================================  ==================  ==================

The grid macros take the grid store's gated clock, whose own registers
already arrive 97 ps after the mean at SS (441 to 526 ps including the
macros), so their column buffer adds one more stage to a late branch. That
lateness was not chosen, and its cost is hold buffers on the grid inputs
(12.0 a bit on the estimate write data and 6.7 on the sum write data in the
bus plan). What it buys, and what the late weight banks buy, is given by
sign-off's worst paths into and out of the macros in run 23, which the
following table gives.

===================  =================  =================  ==============================
SRAMs                Setup into, SS     Hold into, FF      Setup of the read-data
                     (ps)               (ps)               registers, SS (ps)
===================  =================  =================  ==============================
Lane 0 banks         +122.9             +10.5              +117.0
Lane 1 banks         +128.5             +10.3              +139.6
Lane 2 banks         +123.7             +10.3              +143.6
Lane 3 banks         +140.2             +10.8              +149.1
Grid est macros      +210.3             +15.6              +157.9
Grid sum macros      +190.0             +15.0              +181.3
===================  =================  =================  ==============================

The figures are the worst endpoint slacks of sign-off's timing tables
(``timing/func/SS`` and ``timing/func/FF`` of run 23). The weight banks'
read-data registers have their worst path on their load enable from
``u_obs_in.beat_valid``, so the path from the macro's read data is no
worse than the figure given. The worst setup into every column is the write
enable of the weight loader (``u_wgt_load.write_valid``) or the grid's
address, with over 120 ps to spare, so the late macro clocks cost no setup.
Hold into the macros, which the late clocks make harder, is met with 10 to
16 ps at FF after the hold repair at global route.

4 Hold and the routed ECO
=========================

Run 12 ended detailed routing at -34.6 ps of hold. A timing session on run
12's global-route database with and without run 12's extracted SPEF found
158 endpoints below 0 ps with the extracted parasitics: 75 SRAM write-data
pins, 41 D pins and 31 SI pins, most of them in the lane 2 weight banks and
on the free-running leaves with SRAM stubs (``u_obs_in``, ``u_cdc``,
``u_ctrl``). Their capture clocks ran on the long leaf wires, whose extracted
delay exceeded the global route's estimate. On the 30 endpoints below 40 ps in
both sessions, extraction took 3.6 ps of hold slack on average and 19.5 ps at
most. The worst endpoint showed the cause:

.. code-block:: text

   u_wgt_load.write_data[188]$_DFFE_PP_/CLK     179.5 ps  (launch, FF)
   u_wgt_store.u_wbank_l2_s1_b1.u_ram/clk       329.5 ps  (capture, FF)
   slack                                        -34.6 ps  (VIOLATED)

The SRAM was clocked 150 ps after its write registers. With the SRAM stubs
gone, global route repairs hold with a 20 ps margin, the largest loss that
extraction showed, and setup with 20 ps, so that routing and the ECO start
with margin.

With the SRAM stubs gone and the 20 ps margin at global route (4,025 hold
buffers in run 21, 3,958 in run 23), detailed routing ended at +18.3 ps of
setup and 0.0 ps of hold in run 21, and at +22.4 ps and +0.6 ps in run 23.

The ECO now reroutes only the nets that it changed. Its test for a changed
net had missed resized cells. A resized cell keeps its place, so its nets
were taken as unchanged and kept wires that need not reach the new cell's
pins, the case in which the router stops with DRT-1231 on a net that the
repair did not touch. The stage now counts an added, moved or resized cell
as a change, removes the buffers that repair had left without a load (28 in
run 23), and routes the changed nets alone on their new guides. Runs 19, 21
and 23 routed so with no DRT-1231 and no fallback. Run 13's failing
database was not kept, so that this was its only cause was not shown.

Sign-off of run 21 still missed hold by 1.8 ps at FF on one endpoint:

.. code-block:: text

   fail hold/func/FF: -0.001831 ns (at least 0), scan_in[5] to
        u_cdc.grid_read_rb[7]$_DFFE_PP_/SI; 1 of 13534 endpoints miss

Sign-off reads the parasitics before the constraints in a session of one
corner, so its port budgets count from the register nearest the mean of
that corner (``g_lane[0].u_lane.ys[31]`` at 176.1 ps at FF). The flow read
the constraints first with both corners loaded and took a register 15 ps
later, so the same path showed +12.8 ps in the flow. A second ECO round
(stage ``5_4_hold``, from run 22 on) loads FF alone, reads the SPEF and then
the functional constraints, and repairs hold with a 3 ps margin. In run 23
it found 2 endpoints, inserted 2 buffers and routed 4 nets again, and
sign-off's hold at FF rose to +6.0 ps. The following table gives the ECO
figures.

===============================  ==============  ==============  ===============
Figure                           Run 13          Run 21          Run 23
===============================  ==============  ==============  ===============
Hold at detailed route (ps)      -34.6           0.0             +0.6
Buffers in the repair round      533             40              38 (35 hold)
Nets routed again                every net       113             104
Buffers in the hold round        --              --              2, on 4 nets
Flow setup before, after (ps)    +0.4, -25.2     +18.3, +18.1    +22.4, +22.4
Flow hold before, after (ps)     -34.6, +3.3     0.0, +10.0      +0.6, +10.0
Sign-off setup SS, hold FF (ps)  -33.3, +3.25    +18.1, -1.8     +22.4, +6.0
Router markers                   0               0               0
===============================  ==============  ==============  ===============

The repair round took 12 minutes in run 21 and 30 minutes in run 23, and
the hold round 18 minutes, most of it in the router's passes over the whole
design. Every stage of run 23 took about twice as long as in run 21 on
another machine (global route 40 minutes, detailed route 47), so the
times are not compared further.

5 Input region
==============

A trial placement without the input region (run 16), with the six macro
columns spread over the whole core and pin channels of 24.4 um in place of
16.1 um, gave the figures of the following table against run 15, both at
RTL ``53bc042`` with ideal clocks.

=============================  ==================  ===================
Figure                         Run 15, region      Run 16, no region
=============================  ==================  ===================
Setup WNS, placed (ps)         -2.8                -1.7
Setup TNS, placed (ps)         -12.7               -9.8
Wire after detailed placement  331,432 um          350,752 um
Cells                          57,063              57,256
=============================  ==================  ===================

Wider columns move the lanes and the back end apart, so the wire grew by
5.8% at the same slack. The input region was kept, and the observation port
cells now stand in it beside their pins. The input register and the staging
stations stay by the lanes that they feed. Port-register skew was not
measured for run 16, which was not taken past placement.

6 Not run or not checked
========================

The databases of runs 21 and 22 were lost with their machine, before run
22 had written its views, so run 22's hold round was judged only by its
own timing session at FF. Run 23 rebuilt every stage from a clean checkout.
Run 13's failing ECO database was not kept, so that the missed resize was
the only cause of its DRT-1231 stop was not shown. The late clock of the
grid macros was measured but its cause in the grid store's gated branch was
not found. Port-register skew was not measured for run 16, and run 17
stopped in global placement. The Liberty views carry no OCV derate (the
integration notes give the margin that this leaves). Every slack that
crosses a macro rests on the typical-only SRAM view and is an estimate.
