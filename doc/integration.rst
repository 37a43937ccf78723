..  ---------------------------------------------------------------------------
..  integration.rst
..  Notes for the integration of the block
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM integration notes
=====================================

1 Placement in the unit
=======================

The radio unit carries two copies of ``mottramite_evm``, one per carrier.
Each copy is a flat hard block with its own clocks and resets. The die is
351.378 x 144.720 um (50,851.4 um2) with a core of 347.058 x 140.400 um,
frozen at RTL freeze. The block abuts the observation FFT on its west edge
and receives the reference and weight streams from the beamformer on its
east edge. The pins of each interface stand on the sides and layers of the
following table.

=======================================  =======  ==============  ========================================
Ports                                    Side     Layers          Position
=======================================  =======  ==============  ========================================
``obs_*``                                West     M4              Central channel between the macro rows
``wgt_*``                                East     M4, M6          South part of the central channel
``ref_*``                                East     M4, M6          North part of the central channel
``clk``, ``rst_n``                       South    M5              Centre of lane 2's south pin channel
``hclk``, ``hresetn``, ``ahb_*``,        South    M5, M7          Under the back-end columns, on tracks
``irq``                                                           between the supply straps
``scan_en``, ``scan_in``, ``scan_out``   South    M5              The rest of the south edge, each chain's
                                                                  input and output side by side
=======================================  =======  ==============  ========================================

Signals of the block use M1 to M7, and its abstract obstructs M1 to M9 over
the whole die, so the unit routes nothing across it. M8 and M9 carry the
block's supply mesh.

2 Clocks and resets
===================

``clk`` (941 ps) and ``hclk`` (2 ns) are asynchronous, and the block
synchronizes every crossing itself. The unit must not define a timing
relation between them. Each reset may be asserted at any time, alone or with
the other, and must be held low for at least 20 ns. The block holds its
stream ready outputs low while the core is in reset. No AHB transfer may
start before the second ``hclk`` edge after ``hresetn`` rises.

The interface document, section 9, gives what a reset of one domain alone
does. In short, a fabric reset alone disarms the core at the end of the
current symbol and keeps the stored sums, and a core reset alone disarms at
once and ends a pending grid read with an ERROR response.

3 Port timing
=============

The port budgets count from the mean clock arrival at the block's registers.
The unit therefore times each port against its clock at the block's clock pin
plus the block's insertion delay, which the block's timing views give, with
the delays of the following table.

======================  ========  ======================================
Ports                   Clock     Input and output delay inside the unit
======================  ========  ======================================
``obs_*``               ``clk``   376 ps
``ref_*``, ``wgt_*``    ``clk``   518 ps
``ahb_*``, ``irq``      ``hclk``  900 ps
======================  ========  ======================================

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it, and every
output with a load of 3 fF. A stronger load at an output needs a repeater in
the unit.

4 Test
======

``scan_en`` high holds every clock gate of the block open and shifts nine
chains: chains 0 to 7 on ``clk`` and chain 8 on ``hclk``, both clocks at
10 ns. In functional use ``scan_en`` must be tied low. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and its pins stand side by side on the
south edge. The scan flip-flops have an inverting output, so a chain of odd
length returns its pattern inverted. The chains of release 1.3 hold 704 to
715 flip-flops on ``clk`` and 228 on ``hclk``, 5,894 in all (run 44), and
those of run 53 hold 707 to 714 and 230, 5,918 in all, and those of run 66
(release 1.6) 708 to 723 and 230, 5,945 in all. Their
order follows the clock tree's leaves, and their ends are port registers
near the mean clock arrival, so the test program takes the order and the
lengths from the delivered netlist.

5 Power
=======

The block's supplies VDD and VSS are fed over its M9 mesh, which the unit
joins from above. The static IR-drop limit of 3% of the supply on each rail
is the block's own share: the unit's grid above the block must keep its own
drop within the rest of the unit's budget, since the drops of the levels
add. The block's analysis assumes 5 mW for each of the 24 macros and the
standard-cell power of the sign-off run, 186.7 mW in all at TT on the
workload in run 66. It found 1.29% (9.06 mV) on VDD and 1.27% (8.87 mV) on
VSS there, with the worst drops at weight banks of lanes 2 and 1, fed over the
block's 16 M9 pin shapes of each rail. Every release since run 23 gives the
same drops. The map ``runs/ir_drop.png`` is drawn from run 66's tables.

6 Software
==========

After reset the block is disarmed. A typical sequence is:

1. Write CONFIG and the two thresholds.
2. Write CLEAR and wait for CLEAR_DONE.
3. Send a weight set on the weight stream, write SWAP, and wait for
   SWAP_DONE.
4. Write ARM. Sums are added from the first DMRS symbol on.
5. Write DISARM after the last slot of interest, wait for DISARMED, and read
   the sum grid. The EVM of an RB and layer is the square root of error energy
   over reference energy.

A later weight set may be sent while armed, and a SWAP then takes effect at
the next DMRS symbol.

7 Hand-off views
================

``make views`` writes the views of the routed block into
``build/mottramite_evm``, each timing model and each mode's constraints in
an OpenROAD session of its own, since with several corners loaded a model
takes the slow corner's delays. The following table lists them.

=============================================  ===============================================
File                                           Content
=============================================  ===============================================
``final.gds``                                  Layout, streamed with the platform's layer map;
                                               the SRAMs are abstract cells
``final.lef``                                  Abstract with pins and obstructions over the die
``final.v``                                    Netlist without filler and tap cells
``views/mottramite_evm_SS.spef``, ``_TT``,     Parasitics of the final layout. ASAP7 has one
``_FF``                                        extraction rule set, so the three are one file
``views/mottramite_evm_SS.lib``, ``_TT``,      Timing model of the functional mode at SS
``_FF``                                        (0.63 V, 100 C), TT and FF
``views/mottramite_evm_func.sdc``,             Constraints of the functional and scan shift
``_shift``                                     modes as read against the final netlist
=============================================  ===============================================

The timing models were written with no driving cell at the inputs, so the
unit's own drivers apply. They carry no on-chip variation: the block is
signed off with 5% OCV on every cell and net. In run 30 that derate adds
up to the figures of the following table on the paths of the functional
constraints, as ``make views-check`` prints them. The unit adds that margin,
or its own OCV, at the block's pins.

======  ==============  ==============  =================
Corner  Setup (ps)      Hold (ps)       Clock to output
                                        (ps)
======  ==============  ==============  =================
SS      35.5            27.1            37.4
TT      24.4            21.4            26.9
FF      18.6            17.0            21.0
======  ==============  ==============  =================

Without the derate, every setup, hold and clock-to-output figure of the
three models lies within 2.0 ps of an OpenSTA session on the final netlist
and SPEF at the same corner (at most 0.80 ps off in run 30).

8 Figures that rest on the SRAM model
=====================================

The ``fakeram_256x64`` macros have a typical-only Liberty view, and the same
view is read at every corner with twice the OCV derate (10%). Every slack
that starts or ends at a macro, the macros' share of the block's timing
models, the macro power in the IR analysis (5 mW each, as the specification
assumes) and every figure of the idle power that counts macros are
therefore estimates. The standard-cell idle power ratio leaves the macros out.

9 Releases
==========

9.1 Release 1.6
---------------

The RTL after release 1.5 changes what is seen at the ports in two ways,
which the interface document states:

* while the reference distance is known, ``ref_tready`` is low while the
  next reference beat would lead the observation by more than 96
  observation beats outside a run, 160 in a run, or 16 beyond its lead at a
  reset of both domains until the next pair without error, so the reference
  no longer catches up with its schedule while disarmed and a reset of both
  domains pairs each symbol with its own reference (sections 4, 7.1 and 9);
* a core reset alone adds the reference beats that it drops to the
  distance (section 9).

A reference source at the nominal lead is held only from a reset of both
domains to the next pair without error.

Run 64 lays it out from synthesis with release 1.5's outline, pins and
constraints, and run 66 continues run 64's database from the hold stage with
the swap stage of ``e9e4272``. The release sign-off at ``0a15350`` (run 68)
gives SIGNOFF PASS.
The port-register skew of ``clk`` is 31.0 ps at SS, 30.6 ps at TT and
30.0 ps at FF, and the abstract's size and 360 pins equal release 1.2's.

9.2 Release 1.5
---------------

The RTL after release 1.4 changes what is seen at the ports in two ways,
which the interface document states:

* a core reset alone keeps the reference distance, so an ARM after a core
  reset while disarmed, with the observation source behind its schedule
  after a wait for gains, pairs each symbol with its own reference, and a
  reset of both domains sets the distance to zero (sections 7.1 and 9);
* a last flag on the reference beat of a failed pair, where the observation
  subcarrier has none, does not end the recovery, so a stray last flag in a
  reference symbol costs that symbol only, and an observation symbol that
  fails on its reference's last beat followed by a reference symbol without
  its first flag slips the pairing until the next ARM (section 7.2).

Run 61 lays it out from synthesis with release 1.4's outline, pins,
constraints and flow, and the release sign-off at ``6cbf49a`` (run 63)
gives SIGNOFF PASS. The port-register skew of ``clk`` is 15.4 ps at SS,
11.6 ps at TT and 11.3 ps at FF, and the abstract's size and 360 pins equal
release 1.2's.

9.3 Release 1.4
---------------

The RTL after release 1.3 changes what is seen at the ports in three ways,
which the interface document states:

* after ARM, and after an alignment error, each observation symbol is
  paired with its own reference symbol at every offset that the interface
  allows, so a reference that follows its observation by up to 14 beats no
  longer loses the first symbol or slips by one, and an ARM after the
  observation source fell behind in a gain wait, or after a core reset in a
  run, pairs each symbol with its own reference (sections 7.1 and 7.2);
* a SWAP while arming takes effect at once only while an observation first
  beat would be discarded;
* the slave counts the core as in reset from the second ``hclk`` edge after
  ``rst_n`` falls to the fourth after it rises, two edges later than
  release 1.3 at either end, for the ERROR response of grid reads
  (section 6.4).

Run 57 lays it out from synthesis with release 1.3's outline, pins and
constraints, and the release sign-off at ``7a45182`` (run 60) gives SIGNOFF
PASS. The port-register skew of ``clk`` is 31.9 ps at SS, 17.2 ps at TT and
11.8 ps at FF, and the abstract's size and 360 pins equal release 1.2's.

9.4 Release 1.3
---------------

Release 1.3 is built from synthesis with the layer disable in the RTL, and
its function equals release 1.2's, with the same testbench. ``make views``
writes its views into ``build/mottramite_evm`` under the names of section 7.
Its abstract keeps release 1.2's size and 360 pins (``make lef-match``
against ``tests/cases/release_1_2_pins.txt``), so it drops into the unit in
place of release 1.2. The following table lists what differs from release
1.2.

=============================================  ===============================================
File                                           Change from release 1.2
=============================================  ===============================================
``final.gds``, ``final.v``, ``final.spef``     A new layout from synthesis: 61,322 placed
                                               cells against 65,456, 2,733 hold buffers
                                               against 7,021
``final.lef``                                  Size and pins equal to release 1.2's
``views/mottramite_evm_SS.lib``, ``_TT``,      Timing models of the new layout
``_FF``
``views/mottramite_evm_func.sdc``, ``_shift``  The constraints of release 1.2, unchanged
=============================================  ===============================================

The scan order differs from release 1.2's, since the chains follow the
clock tree's leaves (section 4). The setup slack at SS is +3.7 ps, below
release 1.2's +18.8 ps (``runs/release13.rst``).

9.5 Release 1.2
---------------

Release 1.2 is release 1.1 with the layer disable of the specification,
section 13, added as an ECO on release 1.1's routed database. Its outline,
pins, pin order and every placed cell of release 1.1 are unchanged, so it
drops into the unit in place of release 1.1 with the same abstract.
At its own commit, ``50e49cc``, ``make eco1`` writes its views into
``build/mottramite_evm_eco1``, under the same names and in the same way as
the views of section 7, and the following table lists what differs from
release 1.1.

=============================================  ===============================================
File                                           Change from release 1.1
=============================================  ===============================================
``final.gds``, ``final.v``, ``final.spef``     123 new cells, among them 25 registers,
                                               and 891 nets routed again
``final.lef``                                  Size and pins equal to release 1.1's
                                               (``make eco1-lef-match`` at ``50e49cc``)
``views/mottramite_evm_SS.lib``, ``_TT``,      Timing models of the ECO's layout
``_FF``
``views/mottramite_evm_func.sdc``, ``_shift``  The release's constraints, unchanged
=============================================  ===============================================

The 25 new registers join the scan chains beside the registers that they
copy, so that chains 5 and 6 hold 715 and 714 flip-flops, chain 8 holds
228, and the others keep their lengths, 5,894 in all. The test program
takes the order from release 1.2's netlist.

Software of release 1.1 writes YSHIFT alone into CONFIG, and so writes
LAYER_DISABLE as 0. Every layer then stays enabled and release 1.2 behaves
exactly as release 1.1, apart from CONFIG bits [7:4], which read back as
written. Software that reads CONFIG back must mask bits [7:4] or write them
as it expects to read them. Release 1.1 has no such field, and bits [7:4]
read 0 there whatever was written, so software that sets LAYER_DISABLE can
tell the releases apart by reading it back.

Release 1.1 holds no spare cells, and its filler covers every free site. Any
ECO on it therefore adds cells in the gaps left by the filler and changes
masks on every layer, base layers included, as release 1.2 does.
