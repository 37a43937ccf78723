..  ---------------------------------------------------------------------------
..  si_hold_study.rst
..  Scan input hold buffers of release 1.2
..  ---------------------------------------------------------------------------

=====================================
Scan input hold buffers (run 40)
=====================================

1 Design and method
===================

Release 1.2 of ``mottramite_evm`` has 5,894 scan flip-flops in eight
``clk`` chains and one ``hclk`` chain. Each SI pin is driven by the QN pin
of the previous flip-flop, or by a ``scan_in`` port at the head of a chain,
through the hold buffers that the flow put in between. Hold is repaired at
the end of the tree stage with a 10 ps margin on placement parasitics, at
global route with a 15 ps margin for every register endpoint (D and SI
alike, because they share the capturing clock pin), and in the two rounds
after routing at 10 ps on extracted parasitics and at 3 ps at FF on
sign-off's view. Each margin comes on top of the 10 ps hold uncertainty
of both clocks.

Every figure below is from run 40: release 1.2's final database, built at
``1b45ea8``, with its SPEF at FF, and release 1.1's stage databases of the
same run. ``scripts/si_hold_study.tcl`` reads the database through
``flow/timing.tcl``, so the constraints are those of the flow
(``constraints/flow.sdc``, with ``scan_en`` free and the 5% derates). It
takes the worst hold path into each SI pin and derives the following
figures from the timing graph, without editing the database:

* Slack with the buffers bypassed: the slack less the delay from the pin
  that drives the first hold buffer to SI. This is an estimate, because
  the wire that would then join the driver to SI is not modelled.
* Leaf relation: ``same`` when both CLK pins are on one leaf net,
  ``adjacent`` when the two leaf drivers are fed by one net, ``other``
  otherwise, and ``port`` when a ``scan_in`` port launches.
* Skew: capture clock arrival less launch clock arrival and less the
  reconvergence credit, with the derates removed.
* OCV: what the derates add to that skew, that is the clock paths after
  their common point. It is taken from the clock pins of the path, as the
  derated skew (late capture, early launch) less the nominal one.
* Slack at zero skew: the bypassed slack plus the derated skew, which is
  what a direct QN to SI hop on one leaf would offer.

At a margin M beyond the uncertainty, an endpoint needs delay when its
bypassed slack is below M. The need comes from skew and OCV when the slack
at zero skew reaches M, and from the hop itself (clock-to-output and wire
against hold time, uncertainty and margin) when even that falls short.
``scripts/si_hold_stages.py`` gives each hold buffer of the final database
to the first stage database that holds its name, and classes it by the
rule of ``scripts/hold_buffers.py``.

2 Command and tool lines
========================

The study was run on run 40's build folders, with its logs written to a
folder of their own, as follows.

.. code-block:: text

   make si-hold-study THREADS=4 SI_HOLD_DIR=build/mottramite_evm_eco1 \
     SI_HOLD_STAGES=build/mottramite_evm SI_HOLD_LOG=<log folder>

The study reported these lines among others.

.. code-block:: text

   SI pins of scan flip-flops                       5894
   SI endpoints with hold buffers                   3094
   SI endpoints without hold buffers                2800
   Hold buffers on SI paths                         4698
   SI endpoints on unannotated nets                    0
   FIGURE zero_skew_bypassed 5885 4.4 9.3 10.6 17.1
   FIGURE derate_mean total 6.33 clock 3.94 data 2.38
   SPLIT names_absent_in_between 0
   SPLIT endpoints_changed 0
   SI HOLD STUDY DONE

The 4,698 buffers are counted once on each SI path, whereas the class
count of ``make hold-buffers`` (4,168 on SI) counts a buffer that also
reaches other pins as mixed. The difference was not broken down further. Every buffer name of the final
database stands in each stage from its first on, and reaches the same
endpoints there, so the split by name is not confused by reused names.

3 SI hold slack at FF
=====================

The following table gives the hold slack of the SI endpoints of release
1.2's final database at FF, in ps.

============  =====  =====  =====  =====  ======  =====
Endpoints     Count  Min    p1     p5     Median  Mean
============  =====  =====  =====  =====  ======  =====
All           5,894  8.3    12.3   14.7   22.7    23.3
Buffered      3,094  8.3    11.5   16.3   25.8    25.5
Unbuffered    2,800  10.2   13.0   14.5   18.6    20.8
============  =====  =====  =====  =====  ======  =====

Buffered endpoints end with more slack than unbuffered ones. Their median
is 25.8 ps against a repair target of 15 ps.

4 Clock leaves, skew and OCV
============================

The following table splits the SI endpoints by the leaf relation of their
launching and capturing flip-flops (means in ps).

==========  =====  ========  ==========  =====  ====  =====  ========
Relation    Count  Buffered  Buffer      Skew   OCV   Slack  Bypassed
                             delay                           slack
==========  =====  ========  ==========  =====  ====  =====  ========
same        2,754  771       4.2         0.2    0.1   22.7   18.5
adjacent    1,473  920       10.3        1.6    2.6   24.3   14.1
other       1,658  1,396     24.1        6.0    11.4  23.4   -0.7
port        9      7         50.9        18.2   17.7  20.3   -30.6
==========  =====  ========  ==========  =====  ====  =====  ========

On one leaf, skew and OCV are negligible. Between leaves that do not share
a parent, the two take 17.4 ps on average, and OCV takes more than the
nominal skew. Over all SI endpoints the derates take 6.33 ps of slack, of
which 3.94 ps is on the clock paths and 2.38 ps on the data path. A direct
hop on one leaf offers at least 4.4 ps above the uncertainty (p5 10.6 ps,
median 17.1 ps). The ``port`` row is the heads of the chains, whose launch
is the input delay from the register clock mean.

5 Shares of the need
====================

The following table counts the SI endpoints that need delay at each margin
beyond the uncertainty, split by cause, and the buffered endpoints that
would need none. The 0, 5 and 15 ps rows are no margin, a small SI margin
and the flow's global route margin.

======  =====  ==========  ========  ====  ===============  =================
Margin  Need   Skew, OCV   One leaf  Port  Buffered, free   Unbuffered, short
(ps)
======  =====  ==========  ========  ====  ===============  =================
0       815    808         0         7     2,279            0
3       993    986         0         7     2,101            0
5       1,171  1,163       1         7     1,923            0
10      1,780  1,661       112       7     1,314            0
15      3,123  1,094       2,022     7     223              252
======  =====  ==========  ========  ====  ===============  =================

Of the 808 endpoints that need delay for skew and OCV at no margin, 807 are
on ``other`` leaves and one on ``adjacent`` ones. At 5 ps the split is 1,097
``other``, 64 ``adjacent`` and 2 ``same``. No flip-flop pair needs delay on
one leaf until the margin passes 4.4 ps.

The following table shares out the 67,090 ps of buffer delay on SI paths.
Each endpoint's delay is taken first by its need at zero skew, then by
skew and OCV (or by the port), then by the margin, and the rest is more
than that margin asks.

==========  ==============  ==============  ==============
Part        at 0 ps (ps)    at 5 ps (ps)    at 15 ps (ps)
==========  ==============  ==============  ==============
One leaf    0 (0.0%)        0 (0.0%)        0 (0.0%)
Skew, OCV   10,825 (16.1%)  10,825 (16.1%)  10,825 (16.1%)
Port        349 (0.5%)      349 (0.5%)      349 (0.5%)
Margin      0 (0.0%)        4,844 (7.2%)    23,697 (35.3%)
Excess      55,915 (83.3%)  51,071 (76.1%)  32,218 (48.0%)
==========  ==============  ==============  ==============

6 Buffers by stage
==================

The following table gives the hold buffers that each stage database holds
and those whose name first appears there, all classes and SI class.

=====================  =======  =======  ===========  ==========
Stage database         Present  SI       First here   First here
                                         (all)        (SI)
=====================  =======  =======  ===========  ==========
Tree (4_1_cts)         3,948    2,168    3,948        2,168
Global route           6,956    4,110    3,008        1,942
ECO round (5_3_eco)    7,015    4,168    59           58
FF round (5_4_hold)    7,015    4,168    0            0
Release 1.1 final      7,015    4,168    0            0
Release 1.2 final      7,021    4,168    6            0
=====================  =======  =======  ===========  ==========

The following table gives the buffered SI endpoints by the stage of their
earliest hold buffer (means in ps).

============  =========  ====  ========  =====  ====  =======  =====  ========  =====
Stage         Endpoints  same  adjacent  other  port  Buffers  Delay  Bypassed  Slack
============  =========  ====  ========  =====  ====  =======  =====  ========  =====
Tree          1,393      7     164       1,218  4     2,382    28.8   -5.9      23.0
Global route  1,676      764   756       153    3     2,258    15.8   11.9      27.7
ECO round     25         0     0         25     0     58       16.4   6.0       22.4
============  =========  ====  ========  =====  ====  =======  =====  ========  =====

The two repairs before routing insert different buffers. The tree stage
buffers pairs on different leaves that need the delay. With the buffers
bypassed, 586 of its 1,393 endpoints meet hold at no margin, and at zero
skew 1,388 would meet 5 ps. Global route buffers mostly pairs on one leaf
or on adjacent leaves (1,520 of its 1,676 endpoints). Of its endpoints,
1,668 meet hold without their buffers and 1,641 meet 5 ps, so those
buffers are there for the 15 ps margin.

7 SI loss from global route to extraction
=========================================

``make hold-margin`` was run again on run 40 (``5_1_groute.odb`` against
``5_2_droute.spef``). The following table gives the hold slack in ps
that extraction took from the global route's estimate at FF, with the
counts of endpoints that lost more than 5 and 10 ps.

===========  ========  ====  ====  ====  ====  ===  ===
Class        Compared  Mean  p95   p99   Max   >5   >10
===========  ========  ====  ====  ====  ====  ===  ===
register_si  5,860     0.7   4.1   10.0  25.1  215  60
register_d   4,329     1.4   4.8   11.2  19.4  205  67
===========  ========  ====  ====  ====  ====  ===  ===

8 Failing input
===============

``make si-hold-study-bad`` removes every tenth net from the final SPEF,
and the study then fails with this line.

.. code-block:: text

   FAIL <log folder>/si_hold_bad.spef leaves 1044 SI endpoints unannotated, first g_lane[0].u_lane.accumulator_i_q[6]$_DFFE_PP_/SI

A missing database or SPEF also ends the study with a ``FAIL`` line and a
non-zero exit.

9 Fixes
=======

Reordering the chains once the tree is built, before the tree stage's hold
repair, is supported. At no margin every SI endpoint that needs delay does
so for skew and OCV between leaves, or as a chain head, and none for the
hop itself. The tree stage's 2,382 buffers on SI paths are almost all on
pairs of different leaves. The reorder cannot remove every change of leaf,
because 400 leaf nets carry scan flip-flops (2 to 27 each, median 16), so
the nine chains keep at least 391 changes. Of today's adjacent pairs, 64
of 1,473 need delay at 5 ps. A reorder alone is not enough at the flow's
margins, since 2,022 endpoints need delay at 15 ps even at zero skew.

An SI margin of its own in both repairs before routing is supported. The
global route's SI buffers stand on pairs that meet hold without them and
are set by the 15 ps margin. SI's own loss of 4.1 ps at p95 gives a margin
of 5 ps, and the 215 endpoints that lose more than that are left to the FF
round after routing. A 5 ps margin alone still leaves 1,171 endpoints that
need delay in today's chain order, above the bar of 1,042, and a 10 ps
margin (SI's p99) leaves 1,780. The two fixes are therefore needed
together. On one leaf or adjacent leaves at 5 ps, the need left is in the
order of tens of endpoints, as an estimate from the shares above rather
than a measured figure.

10 Not measured
===============

* The bypassed slack ignores the wire that would replace the buffers and
  the load that the buffers take off the driving pin.
* The figures are from the extracted final database only. The tree stage
  and global route repairs saw placement and global route parasitics, and
  why 48% of the buffer delay exceeds what a 15 ps margin asks at
  extraction (views, buffer size or both) was not measured.
* The timing view is the flow's (``constraints/flow.sdc`` at FF), not
  sign-off's per-mode view. The chain heads depend on the port reference
  of that view.
* No reordered chain or SI margin was built, so no buffer count after the
  fixes was measured.
