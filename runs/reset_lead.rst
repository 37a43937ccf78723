..  ---------------------------------------------------------------------------
..  reset_lead.rst
..  Run 64: reference lead limit for resets of both domains
..  ---------------------------------------------------------------------------

===============================================
Run 64: pairing after a reset of both domains
===============================================

1 Runs
======

Run 64 builds the RTL of ``a439e1d`` from synthesis with eight threads,
with release 1.5's flow, outline, pins and constraints. It mends a pairing
fault of release 1.5's RTL (design review R63).

The following table gives what each run reached.

=====  =============================================  =============================================
Run    Command and commit                             Result
=====  =============================================  =============================================
64     ``make views`` from a clean checkout of        SIGNOFF PASS, 29 passed, with setup at SS of
       ``a439e1d`` into an empty build folder, then   +7.8 ps, below the bar of +15 ps; own checks
       ``make signoff`` at ``e4a9d1d``                stopped after the bus plan, all passing
65     ``signoff run --record`` at ``e4a9d1d`` on     Stopped after a minute, when run 64 missed
       run 64's build                                 the bar
66     run 64's build folder copied, ``make views``   SIGNOFF PASS, 29 passed, setup at SS +20.6 ps;
       at ``e9e4272`` (swap stage onward), then       every own check passed, and every failing
       ``make signoff`` at ``e9e4272``                case failed as it must
67     ``signoff run --record`` at ``e9e4272`` on     SIGNOFF PASS, 28 passed, figures written
       run 66's build                                 to ``runs/signoff.csv``
68     ``signoff run --release`` at ``0a15350`` on    SIGNOFF PASS, 29 passed: release 1.6
       run 66's build
69     ``make views`` from a clean checkout of        The same netlist, DEF, LEF and views as run
       ``e9e4272`` into an empty build folder         66; SPEF and GDS differ only in their dates
=====  =============================================  =============================================

Only the testbench and the documents change between ``a439e1d`` and
``e4a9d1d``, so run 64's build is what a clean checkout of ``e4a9d1d``
builds. Run 64's stages took 14 min to placement, 9 min for the tree stage
and its repair, 12 min for global route, 26 min for detailed route and 34 min
for the ECO, hold and swap stages, the final database and the views, at
eight threads, and its sign-off run 17 min.

The swap stage of ``e9e4272`` gets the whole correction of section 3 and
the two fixes that its first try needed: on run 64's hold database it read
the reference shift in the wrong unit and tested a path's endpoint in place
of its startpoint, which changed nothing, and then stopped on an input
port's top instance (STA-2204). Those tries ran in run 66's build folder
and were replaced by the committed stage.

2 RTL mend
==========

**Cause.** A reset of both domains set the reference distance to zero and
known. That start value is exact only while the reference leads by no more
than the buffer and its slice, as in a run. While disarmed the reference
was taken and dropped at one beat a cycle and kept to its schedule, while an
observation source that had waited for gains stayed up to 186 cycles behind
its own for each wait, as long as it never idled. The testbench's case
(2-RB symbols back to back at the nominal lead, DISARM in X1, ``rst_n`` and
``hresetn`` low together for 20 ns, CONFIG, a load, SWAP, CLEAR and ARM
after a DMRS reference first beat) on the RTL of ``8462094``:

.. code-block:: text

   BENCH FAIL at 140978.7 ns: observation or reference stream did not drain
   BENCH FAIL at 180990.0 ns: both resets while disarmed: event 4 not seen (EVENTS 00000001)
   both resets while disarmed: 186 cycles behind, ARM from cycle 129160 to 129207 after reference first beat 129160, symbol 9 first beats 129544 (reference) and 129818 (observation), 210 cycles behind
   BENCH FAIL at 181278.0 ns: both resets while disarmed: grids match no allowed start and end symbol

The reference of X9 came 274 cycles before its observation, so X9 took its
own stored first beat as behind the window and paired with D10's, and every
later symbol set ALIGN_ERROR.

**Fix.** While the distance is known, the reference port slice now takes no
beat that would carry the lead of the next reference beat past a limit: 160
observation beats in a run (the buffer and the slice, so a run is
unchanged), 96 outside a run, and 16 beyond the lead at a reset of both
domains until the next good pair (interface document, section 4). A beat
that an observation beat waits for is never held. A core reset alone now
adds the reference beats that it drops to the distance, so the limit stays
exact across it. The same case on ``a439e1d``:

.. code-block:: text

   both resets while disarmed: 186 cycles behind, ARM from cycle 130169 to 130217 after reference first beat 130169, symbol 7 first beats 130553 (reference) and 130653 (observation), 210 cycles behind
   both resets while disarmed: first symbol 7, last symbol 29

**Tests.** ``core_reset`` runs the disarmed case with one, two and five
resets of both domains in a row, a core reset alone followed by a reset of
both domains, and resets of both domains while running and while arming
behind schedule. Every case but the reset while running fails on the RTL of
``8462094``, and all pass on ``a439e1d``. The mutant run on ``3633a7b``
left the limit's wait term inverted alive. Reference-fault variant 8 of
``small`` (a 36-beat reference symbol against a 12-subcarrier observation
symbol, so the recovery must take more beats than the limit allows while
the next symbol waits) stalls on that mutant and passes on the RTL, and the
mutant run on ``e4a9d1d`` left only release 1.5's survivors.

3 Setup at SS
=============

**Cause.** Run 64 gave SIGNOFF PASS with setup at SS of +7.8 ps, on the
input path from ``ref_tvalid`` to the reference slice's spare register,
while the swap stage had judged every path at +20.6 ps or better:

.. code-block:: text

   Startpoint: ref_tvalid (input port clocked by clk)
   Endpoint: u_ref_slice.spare_data_q[55]$_DFFE_PP_
     0.3222 ^ u_staging.station_sample[20]$_DFFE_PP_/CLK
     0.5180    0.8402 ^ input external delay
     0.0078   slack (MET)
   VT swap round 1: 37 endpoints under the margin, 125 swaps, worst setup now 20.6 ps

The port budgets refer to the register nearest the mean clock arrival.
Sign-off times each corner alone and took ``u_staging.station_sample[20]``
at SS, while the swap stage's constraints had taken their register with both
corners loaded and before the parasitics, 13.7 ps earlier at SS. The
RTL adds no logic on this path: the spare register's load enable is the
slice's own.

**Fix.** The swap stage now finds sign-off's register with the constraint
helper's measure at the slow corner, and moves the slack of paths from input
ports later, and of paths to output ports earlier, by the difference before
it compares the slack with its 20 ps margin. On run 64's hold database:

.. code-block:: text

   Port budget reference: g_lane[0].u_lane.accumulator_q_q[19]$_DFFE_PP_/CLK here, u_staging.station_sample[20]$_DFFE_PP_/CLK at sign-off, 13.7 ps later
   VT swap round 1: 62 endpoints under the margin (25 from input ports), 203 swaps, worst setup now 20.6 ps
   VT swaps kept: 203, undone for hold: 0

Run 66's sign-off then gave +20.6 ps at SS, on a lane's product register.

4 Results
=========

The following table gives run 66 against run 61, release 1.5's layout, with
run 64 beside it. Timing is sign-off's, with extracted parasitics and 5%
OCV.

=========================================  ==================  ==================  ==================
Figure                                     Run 61              Run 64              Run 66
=========================================  ==================  ==================  ==================
Synthesized cells                          53,837              53,989              53,989
Placed cells                               61,761              61,973              61,973
Standard-cell area                         8,067.2 um2         8,121.7 um2         8,121.7 um2
Setup at global route, flow's view         +9.9 ps             -26.2 ps            -26.2 ps
Setup at SS / TT / FF                      +21.2 / +140.9 /    +7.8 / +115.6 /     +20.6 / +133.3 /
                                           +189.6 ps           +174.1 ps           +186.2 ps
Setup in shift mode, SS                    +523.4 ps           +548.5 ps           +548.5 ps
Hold at SS / TT / FF                       +12.1 / +9.6 /      +20.6 / +10.2 /     +20.6 / +10.2 /
                                           +4.3 ps             +3.5 ps             +3.5 ps
Port-register skew of clk, SS / TT / FF    15.4 / 11.6 /       31.0 / 30.6 /       31.0 / 30.6 /
                                           11.3 ps             30.0 ps             30.0 ps
Tree stage (``make cts-clocks``): port     15.0 / 35.9 ps      not run             16.6 / 35.5 ps
skew at SS / clock slew at TT
Clock pin slew at TT                       41.3 ps             36.0 ps             36.0 ps
Static IR drop, worst rail                 1.29%               1.29%               1.29%
Workload power at TT                       186.56 mW           186.70 mW           186.71 mW
Idle to full load, TT (SS)                 11.45% (14.53%)     12.08% (15.71%)     12.09% (15.72%)
Hold buffers, all / on SI pins             2,654 / 26          not run             2,589 / 58
Routed utilization                         51.5%               51.6%               51.6%
SLVT share                                 6.1%                8.3%                8.3%
Threshold-voltage swaps after routing      0                   125                 203
Mutants, all / control                     27 of 30 / 19 of    27 of 30 / 19 of    27 of 30 / 19 of
                                           20                  20                  20
Coverage, lines / branches                 1,138 of 1,142 /    1,153 of 1,157 /    1,153 of 1,157 /
                                           450 of 452          456 of 459          456 of 459
=========================================  ==================  ==================  ==================

Run 66 keeps every bar of release 1.5: setup at SS above +15 ps, hold at
every corner, the port-register skew under its limit of 47 ps, ``make
cts-clocks``, both latency bounds (13 and 3 cycles against 14 and 4) and
the idle ratio at TT. The port-register skew rose from 15.4 to 31.0 ps at
SS, within the limit, and the idle ratio at SS, which the specification
does not judge, lies over 15% again. The global route of run 64 was 36 ps
worse in the flow's view than run 61's, on the path from the correlation
threshold copy to the divider's held energy, whose launch sits behind the
register tree's delay chain; the ECO rounds and the swap stage recovered it.

Not run: more resets of both domains in a row than the lead limit allows
for, and the slipping combination of interface section 7.2. Coverage misses
the saturation of the distance count and of the lead that a core reset adds
to it (four lines and three branches of ``rtl/evm_ref_fifo.sv``). Run 69's
rebuild of ``e9e4272`` had no sign-off run of its own.
