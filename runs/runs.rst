..  ---------------------------------------------------------------------------
..  runs.rst
..  Implementation runs of mottramite_evm
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM implementation runs
=====================================

1 Runs
======

Runs 1 to 4 built ``mottramite_evm`` from synthesis with ``make place``
and wrote their stages to ``build/mottramite_evm``, which the next run
replaced. Timing is the flow's own, at SS (0.63 V, 100 C) for setup, with
5% OCV, the SRAM's 10% derate and the setup uncertainty, on
``constraints/flow.sdc``. The SRAM has a typical view only, so every slack
is an estimate. In runs 1 to 4 the clocks are ideal, and hold is read at
SS before any hold repair. Runs 5 and 6 continue from the placed database
of section 2: run 5 is ``make cts`` and run 6 is ``make groute`` on run 5's
database. Their clocks are propagated, and hold is read at FF after hold
repair. Runs 7 on were routed in detail, and their DRC column counts the
router's own markers.

The following table gives each run's figures. Overflow is the share of
global-placement tiles that the placer's congestion estimate marked, or for
run 6 the global router's total overflow, and area is the standard-cell
area after the last legalization (taps and macros aside).

=====  ======================  ==================  ==========  =========  =========  =========  ==========  ===  =============  ======  =====  ===========================
Run    RTL                     Flow                Stage       WNS clk    TNS        Hold WNS   Overflow    DRC  Area           Util.   SLVT   Record
                                                               (ps)       (ps)       (ps)       (tiles)          (um2)          (%)     (%)
=====  ======================  ==================  ==========  =========  =========  =========  ==========  ===  =============  ======  =====  ===========================
1      working tree before     uncommitted         placed      -197.7     -50,118    -4.7       0.06%       --   7,835          50.5    8.3    ``first_placement.rst``
       ``44eaabe``             working tree
2      ``44eaabe``             uncommitted         placed      -3.1       -11.0      -6.3       0.03%       --   7,331          50.0    3.3    ``first_placement.rst``
                               working tree
3      ``0f05e3b``             uncommitted         placed      -2.7       -4.6       -5.9       0.03%       --   7,373          50.1    3.8    ``first_placement.rst``
                               working tree
4      ``fa8bebd``             ``fa8bebd``         placed      -2.7       -4.6       -5.9       0.03%       --   7,373          50.1    3.8    this table
5      ``28b97dd``             uncommitted         clock tree  -65.1      -7,856     +3.9       --          --   7,848          51.1    4.8    ``clock_tree.rst``
                               working tree
6      ``28b97dd``             uncommitted         global      -83.5      -28,910    -13.3      0           --   7,848          51.1    4.8    ``clock_tree.rst``
                               working tree        route
7      ``28b97dd``             ``7e3f181``         detailed    -73.5      -10,807    -11.5      --          0    7,848          51.1    4.8    ``first_full_pass.rst``
                                                   route
8      ``4d9511c``             ``b5d3ab7``         placed      -2.0       -4.9       -5.6       --          --   7,366          50.1    4.6    ``first_full_pass.rst``
9      ``4d9511c``             ``b5d3ab7``         clock tree  -20.9      -285       -3.5       --          --   7,931          51.2    5.2    ``first_full_pass.rst``
10     ``4d9511c``             uncommitted         detailed    -2.2       -7.7       -23.2      0           45   7,997          51.4    5.7    ``first_full_pass.rst``
                               working tree        route
11     ``4d9511c``             ``a8b2eae``         global      -10.1      -183       -0.4       0           --   7,979          51.3    5.7    ``first_full_pass.rst``
                                                   route
12     ``4d9511c``             ``a8b2eae``         detailed    +0.4       0.0        -34.6      --          0    7,979          51.3    5.7    ``first_full_pass.rst``
                                                   route
13     ``4d9511c``             ``a8b2eae``         ECO, GDS,   -33.3      -426       +3.3       --          0    8,018          51.4    5.7    ``first_full_pass.rst``
                                                   sign-off
14     ``4d9511c``             ``e70c4e2``         ECO, GDS    -35.4      -408       +6.2       --          0    8,023          51.4    6.2    ``first_full_pass.rst``
15     ``53bc042``             uncommitted         clock tree  -2.1       -4.5       +7.4       --          --   8,046          51.5    5.2    ``closure.rst``
                               working tree
16     ``53bc042``             uncommitted         placed, no  -1.7       -9.8       -3.8       --          --   7,561          50.4    3.9    ``closure.rst``
                               working tree        input
                                                   region
17     ``53bc042``             uncommitted         global      --         --         --         --          --   --             --      --     ``closure.rst``,
                               working tree        placement                                                                                   GPL-0305
18     ``53bc042``             uncommitted         clock tree  -1.3       -5.5       +8.4       --          --   8,067          51.5    6.4    ``closure.rst``
                               working tree
19     ``53bc042``             uncommitted         ECO, GDS,   +6.1       0.0        +10.1      0           0    8,566          52.5    5.2    ``closure.rst``
                               working tree        sign-off
20     ``53bc042``             uncommitted         clock tree  -1.1       -3.0       +8.3       --          --   8,226          51.9    3.7    ``closure.rst``
                               working tree
21     ``53bc042``             ``af17066``         ECO, GDS,   +18.1      0.0        -1.8       0           0    8,572          52.6    --     ``closure.rst``
                                                   sign-off
22     ``53bc042``             ``64d9df6``         hold ECO    --         --         +5.7       --          0    --             --      --     ``closure.rst``
                                                   round
23     ``53bc042``             ``45c5912``         ECO, GDS,   +22.4      0.0        +6.0       0           0    8,572          52.6    5.6    ``closure.rst``
                                                   sign-off
24     ``53bc042``             ``7f7a434``         ECO, GDS,   +18.1      0.0        +5.8       0           0    --             --      --     this table
                                                   sign-off
25     ``53bc042``             ``0d15225``         clock tree  --         --         --         --          --   --             --      --     ``sram_clocks.rst``
                               and earlier         trials
26     ``53bc042``             ``0d15225``,        ECO, GDS,   +2.0       0.0        +10.1      0           0    8,329          --      --     ``sram_clocks.rst``
                               ``12c014a``         sign-off
27     ``53bc042``             ``e913137``         global      -6.2       -27.3      +6.5       0           --   8,325          52.1    5.8    ``sram_clocks.rst``
                                                   route
28     ``53bc042``             ``45c5912``         global      +6.9       0.0        +15.8      0           --   8,571          52.6    5.6    ``sram_clocks.rst``
                                                   route
29     ``53bc042``             ``d84a117``         ECO, GDS,   +22.2      0.0        +10.0      0           0    8,316          52.0    5.4    ``sram_clocks.rst``
                                                   sign-off
30     ``53bc042``             ``d84a117``         ECO, GDS,   +22.2      0.0        +10.0      0           0    8,316          52.0    5.4    ``sram_clocks.rst``
                                                   sign-off
31     ``53bc042``             ``d84a117``,        ECO         +22.0      0.0        +10.1      0           0    8,296          52.0    5.4    ``sram_clocks.rst``
                               SRAM margin 5       rounds
32     ECO patch,              uncommitted         ECO 1       --         --         --         --          --   --             --      --     ``eco1.rst``,
       uncommitted             working tree        route                                                                                       DRT-1231
33     ECO patch,              uncommitted         ECO 1       -753.8     --         +10.0      --          0    --             --      --     ``eco1.rst``,
       uncommitted             working tree        route                                                                                       RSZ-3006
34     ECO patch,              uncommitted         ECO 1       -46.5      --         -20.4      --          --   --             --      --     ``eco1.rst``
       uncommitted             working tree        edit
35     ECO patch,              uncommitted         ECO 1 to    +18.8      0.0        +8.3       --          0    8,334          52.1    5.4    ``eco1.rst``
       uncommitted             working tree        sign-off
36     ``eco/eco1`` at         ``515794c``,        ECO 1 to    +18.8      0.0        +8.3       --          0    8,334          52.1    5.4    ``eco1.rst``
       ``515794c``             ``21eb05e``         sign-off
37     ``53bc042``             ``45c5912``         ECO, GDS,   --         --         --         --          --   --             --      --     ``eco1.rst``,
                                                   idle power                                                                                  idle ratio
38     ``eco/eco1`` with       run 36's build      bench,      --         --         --         --          --   --             --      --     ``eco1.rst``,
       the added tests                             netlists                                                                                    section 8
39     ``eco/eco1`` at         run 36's build      release     +18.8      0.0        +8.3       --          0    8,334          52.1    5.4    ``eco1.rst``,
       ``50e49cc``                                 sign-off                                                                                    section 8
40     ``eco/eco1`` at         ``1b45ea8``         synthesis   +18.8      0.0        +8.3       --          0    8,334          52.1    5.4    ``eco1.rst``,
       ``1b45ea8``                                 to ECO                                                                                      section 9
                                                   sign-off
41     ``eco/eco1`` at         run 40's build      release     +18.8      0.0        +8.3       --          0    8,334          52.1    5.4    ``eco1.rst``,
       ``fe2929d``                                 sign-off                                                                                    section 9
42     ``89288bc``             uncommitted         global      +12.1      0.0        +3.7       0           --   8,001          51.4    5.2    ``release13.rst``
                               working tree        route
43     ``10e3c68``             ``10e3c68``         stopped at  --         --         --         --          --   --             --      --     ``release13.rst``
                                                   global
                                                   route
44     ``10e3c68``             ``10e3c68``         synthesis   +3.7       0.0        +4.6       0           0    8,002          51.4    5.3    ``release13.rst``
                                                   to
                                                   sign-off
45     ``10e3c68``             uncommitted         ECO setup   --         --         --         --          --   --             --      --     ``release13.rst``,
                               working tree        round                                                                                       RSZ-0074
46     ``10e3c68``             uncommitted         ECO setup   --         --         --         --          --   --             --      --     ``release13.rst``,
                               working tree        round                                                                                       RSZ-0074
47     ``10e3c68``             uncommitted         ECO         +3.7       0.0        +4.6       --          0    8,002          51.4    5.3    ``release13.rst``
                               working tree        round
48     ``10e3c68``             uncommitted         ECO         +9.4       0.0        +4.6       --          0    8,004          51.4    --     ``release13.rst``
                               working tree        round
49     ``49852a2``             run 44's build      record      +3.7       0.0        +4.6       --          0    8,002          51.4    5.3    ``release13.rst``
                                                   sign-off
50     ``59b44de``             run 44's build      release     +3.7       0.0        +4.6       --          0    8,002          51.4    5.3    ``release13.rst``
                                                   sign-off
51     ``fad1059``             ``fad1059``         stopped in  --         --         --         --          --   --             --      --     ``release14.rst``
                                                   global
                                                   placement
52     ``2fcf0a3``             ``2fcf0a3``         stopped at  --         --         --         --          --   --             --      --     ``release14.rst``
                                                   global
                                                   route
53     ``ec5f3ea``             ``ec5f3ea``,        synthesis   +20.2      0.0        +4.4       0           0    8,283          52.0    5.6    ``release14.rst``
                               ``a14aa9d`` from    to
                               the swap stage      sign-off
54     ``a14aa9d``             run 53's build      record      +20.2      0.0        +4.4       --          0    8,283          52.0    5.6    ``release14.rst``
                                                   sign-off
55     ``a5416e6``             run 53's build      sign-off    +20.2      0.0        +4.4       --          0    8,283          52.0    5.6    ``release14.rst``
56     ``ec5f3ea``, run 53's   ``850e406``, tree   global      +12.4      0.0        +5.0       0           --   8,277          52.0    5.3    ``rearm_port_skew.rst``
       placement               stage with the      route
                               port step,
                               uncommitted
57     ``069a521``             ``069a521`` to      synthesis   +21.5      0.0        +4.8       0           0    8,105          51.6    6.7    ``rearm_port_skew.rst``
                               placement,          to
                               ``9589b45`` from    sign-off
                               the tree stage
58     ``ec5f3ea``, run 53's   ``9589b45``         tree        +0.5       0.0        +4.6       --          --   8,192          51.8    4.2    ``rearm_port_skew.rst``
       placement                                   stage
59     ``9589b45``             run 57's build      record      +21.5      0.0        +4.8       --          0    8,105          51.6    6.7    ``rearm_port_skew.rst``
                                                   sign-off
60     ``7a45182``             run 57's build      release     +21.5      0.0        +4.8       --          0    8,105          51.6    6.7    ``rearm_port_skew.rst``
                                                   sign-off
61     ``093b30e``             ``093b30e`` to      synthesis   +21.2      0.0        +4.3       0           0    8,067          51.5    6.1    ``reset_distance.rst``
                               views, ``a9ce37a``  to
                               sign-off            sign-off
62     ``a9ce37a``             run 61's build      record      +21.2      0.0        +4.3       --          0    8,067          51.5    6.1    ``reset_distance.rst``
                                                   sign-off
63     ``6cbf49a``             run 61's build      release     +21.2      0.0        +4.3       --          0    8,067          51.5    6.1    ``reset_distance.rst``
                                                   sign-off
64     ``a439e1d``             ``a439e1d`` to      synthesis   +7.8       0.0        +3.5       0           0    8,122          51.6    8.3    ``reset_lead.rst``
                               views, ``e4a9d1d``  to
                               sign-off            sign-off
65     ``e4a9d1d``             run 64's build      record      --         --         --         --          --   --             --      --     ``reset_lead.rst``
                                                   sign-off,
                                                   stopped
66     ``a439e1d``             ``e9e4272`` from    swap to     +20.6      0.0        +3.5       --          0    8,122          51.6    8.3    ``reset_lead.rst``
                               run 64's hold       sign-off
                               stage
67     ``e9e4272``             run 66's build      record      +20.6      0.0        +3.5       --          0    8,122          51.6    8.3    ``reset_lead.rst``
                                                   sign-off
68     ``0a15350``             run 66's build      release     +20.6      0.0        +3.5       --          0    8,122          51.6    8.3    ``reset_lead.rst``
                                                   sign-off
69     ``a439e1d``             ``e9e4272``         synthesis   +20.6      0.0        +3.5       0           0    8,122          51.6    8.3    ``reset_lead.rst``
                                                   to views
=====  ======================  ==================  ==========  =========  =========  =========  ==========  ===  =============  ======  =====  ===========================

Run 4 is ``bash .ci/run`` on a clean checkout of ``fa8bebd`` with an empty
home folder. It rebuilt every stage from synthesis and gave run 3's figures
to the digit, so the flow repeats at its pinned eight threads. The whole CI
run took 12 min 53 s: 93 s for lock, design, bench and mutants, 471 s for the
flow through global placement, 198 s for repair, detailed placement and the
early sign-off run, and 8 s for the floorplan check and its failing case.

Run 7 routed run 6's database in detail as a trial of the new stages, and
a partial sign-off run of its layout, decks and timing passed DRC, LVS,
routing and IR drop. Runs 8 to 13 are one pass at RTL ``4d9511c``: runs 8
and 9 are placement and clock tree, run 10 the global and detailed route
with double-width clock trunks (45 router markers, so that pass stopped
there), and runs 11 to 13 the route with double spacing only, the ECO stage
and the whole sign-off run. Run 13's setup and TNS are sign-off's, at SS
with extracted parasitics, and its hold is the flow's at FF after the ECO
(sign-off gives +3.25 ps). The stages of runs 11 to 13 took 12, 19 and 20
minutes at eight threads. Run 14 repeated run 13's ECO on run 12's
database with a 30 ps setup margin, and its figures are the flow's, with
no sign-off run. It was worse than run 13, so the margin was taken out
again and run 13 stays the current layout.

Runs 5 and 6 took about 4.5 min and 1.5 min at eight threads. Run 5 met
hold at both corners but left setup at -65.1 ps, on port paths and on the
enables of clock gates that the deep gated trees clock early (Clock tree
and global route, section 6). Run 6 routed with no overflow. Its slack is
that of global-route parasitics, without repair.

Runs 15 to 23 are the closure at RTL ``53bc042``, recorded in
``closure.rst``. Runs 15 to 18 and 20 judged the input region, the port
cells and the clock tree at placement and after the tree, and run 17
stopped in global placement (GPL-0305). Runs 19 and 21 were whole passes
with sign-off. The databases of runs 21 and 22 were lost with their
machine, and run 22, the first hold round on run 21's database, had not
reached sign-off. Run 23 is ``make signoff`` from a clean checkout of
``45c5912`` on a new machine. Its setup and TNS are sign-off's at SS, and
its hold is sign-off's at FF. It repeated run 21's figures to the digit up
to global route, and its detailed route gave +22.4 ps against run 21's
+18.3 ps.

Run 24 is ``make signoff`` from a clean checkout of ``7f7a434`` on another
15-core machine at eight threads, which took 2 h 7 min. It gave SIGNOFF PASS
with every own script passing and run 23's figures up to global route
(3,958 hold buffers, 68,833 placed cells), and setup of +18.1 ps at SS and
hold of +14.0 ps at SS and +5.8 ps at FF after detailed routing. Its area
and utilization were not read. Run 25 is five trials of the new clock tree
stage on run 23's placed database, which set the tap method (Mottramite-EVM
SRAM clock schedule record, section 3). Run 26 is ``make signoff`` from a
clean checkout of ``0d15225``, continued at ``12c014a`` from its global
route. Its sign-off run failed only ``record``, and its hold is sign-off's
worst. Runs 27 and 28 rebuilt run 26 and run 23 to global route on one new
machine, to find where run 26 lost its setup: run 27 at eight threads
repeated run 26 to the digit, and run 28 ran at seven threads beside it.
Their figures are the flow's at global route.

Run 29 took run 27's placed database through the clock tree stage of
``d84a117`` at eight threads and on to the views at seven, and a sign-off
run of its layout failed only ``record``. Run 30 is ``make signoff`` from a
clean checkout of ``d84a117`` at eight threads, followed by
``signoff run --record``, which gave SIGNOFF PASS. Both gave the same
figures at every stage, and their setup, TNS and hold are sign-off's, with
hold at FF, its worst corner. The flow of run 30 took 1 h 40 min from
synthesis to the final database, and each sign-off run 20 to 25 minutes.
Run 31 took run 29's clock tree database, which equals run 30's, through
the ECO rounds at seven threads with the SRAM hold margin at global route
cut from 25 to 5 ps in a working tree, as a third attempt at the SRAM-input
hold buffers. Its figures are the flow's after the ECO rounds, with hold at
FF, and it had no sign-off run. Its global route gave +1.4 ps of setup and
its detailed route -7.2 ps of hold, which the ECO repaired.

Runs 32 to 36 are ECO 1 (layer disable) on run 30's ``final.odb``, and
``runs/eco1.rst`` records them. Their RTL is release 1.1's with the patch of
``eco/eco1/``, and their area column is the standard-cell area after the
ECO. Run 33's figures are the flow's after detailed routing, and run 34
reached only the edit, so its figures are the global-route estimate. Runs 35 and 36 give sign-off's setup and hold, with hold at FF.
The ECO's incremental global route gives no overflow figure. Run 37
rebuilt release 1.0 from run 23's global-route database, for its idle power
by cell class only, and had no sign-off run. Run 38 ran the sign-off
command's lock, design, bench, mutants, coverage and gatesim checks of the
ECO configuration with the tests added to ``test=layers`` after the
release, on run 36's build, which those tests do not change. Run 39 is
``signoff run --release`` of both configurations at ``50e49cc`` on run 36's
build, and gave SIGNOFF PASS for each. Run 40 is ``make signoff`` from a
clean checkout of ``1b45ea8`` into an empty build folder, which built
release 1.1 from synthesis and the ECO on it. Every item of its two
sign-off runs reads as in run 36's sign-off runs on run 30's and run 36's
databases, apart from folder names. Run 41 is ``signoff run --release`` of both
configurations at ``fe2929d`` on run 40's build, and gave SIGNOFF PASS for
each.

Runs 42 to 50 are release 1.3, with the layer disable in the RTL, and
``runs/release13.rst`` records them. Run 42 is the trial of the chain
reorder and the SI hold margin to global route, and run 44 is ``make
signoff`` from a clean checkout of ``10e3c68``. Runs 45 to 48 are ECO trials
on copies of run 44's databases, none of which is in the flow, and runs 47
and 48 give the flow's figures after the ECO round. Runs 49 and 50 are
``signoff run --record`` and ``--release`` on run 44's build.

Runs 64 to 69 are release 1.6, recorded in ``reset_lead.rst``. Run 64's
setup at SS was +7.8 ps, below release 1.2's bar of +15 ps, so its record
run 65 was stopped and its own checks were left unfinished. Run 66 copied
run 64's build folder and ran ``make views`` at ``e9e4272``, which changes
only the swap stage's script, so make redid the swap stage, the final
database and the views. Run 69 is ``make views`` from a clean checkout of
``e9e4272`` into an empty build folder at eight threads. Its stage figures,
netlist, DEF, LEF and timing views equal run 64's up to the hold database
and run 66's after it, its SPEF differs only in its date line, and its GDS
only in its date records, so release 1.6 rebuilds from its commit. Its
figures in the table are the flow's and run 66's sign-off's, since no
sign-off run was made on its build.

2 Current layout
================

Run 66 is release 1.6's layout, ``build/mottramite_evm/final.odb`` and
``final.gds``. Run 64 built it by ``make views`` from a clean checkout of
``a439e1d``, and run 66 continued run 64's database from the hold stage with
the swap stage of ``e9e4272``, and was signed off by ``make signoff`` at
``e9e4272``. Its figures are given below, from the sign-off run unless a
script is named.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Cells after synthesis              53,989 (Yosys, flat netlist)
Cells after routing                61,973 placed cells (sign-off's count)
Scan flip-flops                    5,945 in 9 chains (``make scan-shift``)
Core                               347.058 x 140.400 um (48,727 um2), die
                                   50,851 um2
Utilization                        51.6% routed
Setup, ``clk`` at SS               +20.6 ps
Hold, worst                        +3.5 ps at FF, both modes
Router markers, DRC, LVS           0; ``drc`` and ``lvs`` pass
Static IR drop                     1.29% on VDD, 1.27% on VSS
SLVT share                         8.3% of the cells (limit 32%)
Verdict                            SIGNOFF PASS (``--release`` run 68 at
                                   ``0a15350``)
=================================  ==========================================
