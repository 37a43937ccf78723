..  ---------------------------------------------------------------------------
..  releases.rst
..  Releases of mottramite_evm and their verdicts
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM releases
=====================================

1 Releases
==========

Each release builds from its own commit with ``make signoff`` from a clean
checkout. The following table gives each release with its commit, the run
whose figures it quotes and its verdict.

=======  ===========  ===========  =================================================================
Release  Commit       Run          Content
=======  ===========  ===========  =================================================================
1.0      ``3bad89c``  23           First release, RTL of ``53bc042``, flow of ``45c5912``
1.1      ``ce37aea``  30           SRAM clocks in windows of their own, hold margin by endpoint
                                   class; RTL of ``53bc042``, flow of ``d84a117``
1.2      ``50e49cc``  36, 40       LAYER_DISABLE as a functional ECO on release 1.1's database
1.3      ``59b44de``  44, 50       LAYER_DISABLE in the RTL, built from synthesis; scan chains
                                   reordered along the clock tree's leaves, SI hold margin of
                                   its own
1.4      ``7a45182``  57, 60       Pairing at arming by the reference buffer's distance to its
                                   head, recovery through the faulty reference symbol's last beat,
                                   reset views through synchronizers, threshold-voltage swap stage
                                   after routing, port registers on leaves near their clock's mean
1.5      ``6cbf49a``  61, 63       Reference distance kept through a core reset alone, recovery
                                   past a last flag that failed its pair
1.6      ``0a15350``  66, 68       Reference lead limit for resets of both domains, dropped
                                   reference beats counted at a core reset, swap stage judging
                                   port paths against sign-off's reference register
=======  ===========  ===========  =================================================================

2 Release 1.6
=============

Run 64 built the RTL of ``a439e1d``, which mends the pairing after a reset
of both domains (design review R63), from synthesis with release 1.5's flow,
and signed off with setup at SS of +7.8 ps, below release 1.2's bar of
+15 ps. Run 66 continued its database from the hold stage with the swap
stage of ``e9e4272``, and ``make signoff`` at ``e9e4272`` passed with every
own check (``runs/reset_lead.rst``). ``signoff run --record`` on its build
wrote ``runs/signoff.csv`` (run 67). The release sign-off at ``0a15350``
on the same build (run 68) gave:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +20.6 ps, above the bar, and the port-register skew is
31.0 ps at SS.

3 Release 1.5
=============

Run 61 built the RTL of ``093b30e``, which mends two pairing faults of
release 1.4 (design review R61 and R62), from synthesis with release 1.4's
flow, and ``make signoff`` at ``a9ce37a`` passed with every own check
(``runs/reset_distance.rst``). ``signoff run --record`` on its build wrote
``runs/signoff.csv`` (run 62). The release sign-off at ``6cbf49a`` on the
same build (run 63) gave:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +21.2 ps, above release 1.2's bar of +15 ps, and the
port-register skew is 15.4 ps at SS.

4 Release 1.4
=============

Run 53 built the first mends of the pairing and of the reset views from
synthesis (``runs/release14.rst``). Its sign-off (run 55) left the
port-register skew of ``clk`` open, at 56.1 ps at SS against 47.05 ps, and
its RTL still slipped a whole symbol after a re-arm behind schedule and after
a reference framing fault. Run 57 built the mended RTL from synthesis with
the mended tree stage (``runs/rearm_port_skew.rst``). The release sign-off
at ``7a45182`` on its build (run 60) gave:

.. code-block:: text

   SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +21.5 ps, which meets release 1.2's bar of +15 ps, and the
port-register skew is 31.9 ps at SS. Every own check passed in run 57.

5 Release 1.3
=============

Release 1.3 is function-equal to release 1.2, with the same testbench, and
is built from synthesis by ``make signoff`` at its commit. Its layout is run
44 (``make signoff`` from a clean checkout of ``10e3c68``), whose stage
inputs the later commits leave unchanged. The record is
``runs/release13.rst``. ``signoff run --record`` on run 44's build wrote
release 1.3's rows of ``runs/signoff.csv`` (run 49) and gave::

    SIGNOFF PASS mottramite_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 is commit ``59b44de``, where ``signoff run --release`` on the
same build gave (run 50)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +3.7 ps against release 1.2's bar of +15 ps, which stands in
``signoff/pending``. Every other bar of release 1.2 is met, and the hold
buffers on SI pins fell from 4,168 to 35 (bar 1,042).


6 Release 1.2
=============

6.1 Content
-----------

Release 1.2 holds release 1.1's RTL, constraints and flow unchanged, and
the ECO in ``eco/eco1/`` (RTL, model, testbench and vector patches, and the
edit, route and repair stages) with its sign-off configuration
``signoff/mottramite_evm_eco1.toml``. It adds LAYER_DISABLE (CONFIG bits
[7:4], reset 0) as 123 cells on release 1.1's routed database, 25 of them
registers, with no release cell moved, removed or resized. At its commit,
``make signoff`` builds release 1.1 from synthesis, then the ECO on release
1.1's ``final.odb`` in ``build/mottramite_evm_eco1/``, and runs both sign-off
configurations and both sets of own checks. The record is ``runs/eco1.rst``.

6.2 Verdicts
------------

``signoff run signoff/mottramite_evm_eco1.toml --release`` on a checkout of
``50e49cc`` with run 36's build gave (run 39)::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  frozen       5 of 5 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It was first signed at ``b1f7834``. ``50e49cc`` adds four parts to the
patched testbench's ``test=layers`` and the proof of the reference-store
mutant, and changes no input of a stage, so run 36's database stands.

Run 40 was ``make signoff`` at eight threads from a clean checkout of
``1b45ea8`` (documents only after ``50e49cc``) into an empty build folder.
It took 3 h 45 min: 1 h 39 min for release 1.1's flow to its GDS, 34 min
40 s for the ECO, and the rest for the views, both sign-off runs and both
sets of own checks, all of which passed. Every item of both sign-off runs
reads as in run 36's. With the lock not applicable in a checkout without
the locked copies, they gave::

    SIGNOFF PASS mottramite_evm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mottramite_evm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run --release`` of both configurations at ``fe2929d`` on run 40's
build gave (run 41)::

    SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6.3 Open items of release 1.2
-----------------------------

* Five mutants survive, within the bars (26 of 30, at the bar of 26; 19 of
  20 in control). Four are release 1.1's (section 6.2). The fifth inverts
  bit 5 of the CLEAR row address in the grid, and is not caught because
  CLEAR writes zero to every row and the order of its rows is free by the
  specification.
* The four-state netlist run counts ``scan_out`` apart, because chain-end
  flops have no reset.
* The ECO's incremental global route reports no overflow figure. Detailed
  routing ended with 0 markers.
* The idle ratio rose from 10.47% in release 1.0 to 11.10% in release 1.1
  through the hold buffers, which draw 0.17 mW more while disarmed though
  there are a third fewer (``runs/eco1.rst``, section 6). The ECO adds
  0.02 mW, in its 25 registers, for 11.16%.
* Release 1.1's open items stand for release 1.2 as well, since the ECO
  keeps its clock tree and hold buffers.

7 Release 1.1
=============

7.1 Verdicts
------------

``signoff run signoff/mottramite_evm.toml --release`` on a checkout of
``ce37aea`` with run 30's build gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On release 1.2's checkout ``50e49cc``, with the same build, release 1.1's
configuration gave the same verdict again (run 39).

7.2 Open items of release 1.1
-----------------------------

* The SRAM-input hold buffers were not brought to a quarter of run 23's
  (927, and 172 shared with other endpoints, at global route) in three
  attempts: runs 26 and 30 left 299 and 293 (31.6%), and run 31, with the
  SRAM hold margin at global route cut from 25 to 5 ps on run 30's clock
  tree, left 240 (25.9%, against a quarter at 232) after its ECO rounds,
  with no sign-off run. The macros' 50 ps input hold at FF sets most of
  what remains, since the windows' lower bounds keep the columns from
  coming earlier.
* After routing, four weight-bank SRAMs of run 30 lie below the lower
  bounds of their windows at SS, two of lane 0 by up to 5.9 ps and two of
  lane 3 by up to 1.6 ps. The windows are checked before routing.
* Its surviving mutants, none of which can be caught at the ports, are
  bit 34 of the error-energy carry-save sum stuck at 1, the divider's
  carry-save bit 29, the reference-store enable in the drain state, and a
  clock gate's test pin, which changes power only. Each of the first three
  has a proof with Yosys ``sat`` on the RTL module (``make
  mutant-proof-square-sum``, ``mutant-proof-divider`` and
  ``mutant-proof``), each with its failing case. The divider's proof
  assumes each layer's reference energy at the divider's input to be at
  most 393,216 (12 subcarriers of two squared 8-bit parts), which the
  script derives from the estimator's RTL and does not prove from it.
* The Liberty views carry no OCV derate, which at SS is up to about 37 ps
  on a port path (``doc/integration.rst``).

8 Release 1.0
=============

``signoff run signoff/mottramite_evm.toml --release`` on a checkout of
``3bad89c`` with run 23's build gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Detailed routing does not repeat exactly across machines: release 1.0's
flow gave +22.4 ps (run 23) and +18.1 ps (run 24) of setup at SS from clean
checkouts at eight threads on two machines.
