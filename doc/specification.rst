..  ---------------------------------------------------------------------------
..  specification.rst
..  Mottramite-EVM block specification
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM specification
=====================================

1 Design
========

Mottramite-EVM measures error vector magnitude in the beam domain of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with the stored precoder weights, estimates each
layer's channel on DMRS symbols, equalizes data symbols, and sums error energy
and reference energy for every RB and layer. Software reads the sums over
AHB-Lite and forms EVM.

The block is one flat level, ``mottramite_evm``, in ASAP7 with 24
``fakeram_256x64`` macros and about 50,000 standard cells at ``LANES = 4``.
It processes one subcarrier every 64 / ``LANES`` cycles of the 1.0625 GHz core
clock, which is 66.4 M subcarrier-symbols/s at four lanes. After each DMRS
symbol the next symbol waits at most 186 cycles for the last gains, so a slot
of 14 symbols of 256 RBs with four DMRS symbols takes at most 688,872 cycles,
which sustains 66.3 M subcarrier-symbols/s. The ports, framing,
registers and the outcome of every meeting of requests are given in the
Mottramite-EVM interface document, which is part of this specification.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other, as given below.

=========  ========  ===========  ====================================================
Clock      Port      Period       Domain
=========  ========  ===========  ====================================================
``clk``    ``clk``   941 ps       Datapath, memories, stream ports, core control
``hclk``   ``hclk``  2.000 ns     AHB-Lite slave, registers, interrupt
=========  ========  ===========  ====================================================

The setup and hold uncertainties are 30 ps and 10 ps on ``clk``, and 60 ps
and 10 ps on ``hclk``. Timing closes at SS, 0.63 V, 100 C, with 5% on-chip
variation, and hold also at FF. The fakeram macros have only a typical view,
so they carry a 10% derate.

2.2 Resets
----------

Each clock has an active-low reset (``rst_n`` for ``clk``, ``hresetn`` for
``hclk``). Each is asserted asynchronously and released through a two-stage
reset synchronizer (``evm_reset_sync``) in its own domain. Logic behind the
synchronizer uses synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Each reset also passes through a reset synchronizer of
the other domain, and the crossing logic of each domain is reset by the AND
of both. A clock gate is held open while its domain is in reset, so that the
synchronous reset reaches every register behind it. The outcome of each reset
alone and the minimum pulse length (20 ns) are in the interface document,
section 9.

2.3 Modes
---------

The block has two modes. In ``func`` the scan enable is 0. In ``shift`` the
scan enable is 1 and both clocks run at 10 ns from the tester. Chains 0 to 7
hold the ``clk`` flip-flops and chain 8 the ``hclk`` flip-flops. They are
stitched by placement and reordered along the clock tree's leaves once the
tree exists (section 10.4). No chain ends on the first stage of a
synchronizer, and each first stage is followed by its own second stage. The
eight ``clk`` chains stay within 2% of their mean length. The reset
synchronizers' own flip-flops have an asynchronous reset and are not on a
chain.

2.4 Port timing
---------------

The input and output budgets count from the mean clock arrival at the
registers: 376 ps for the observation stream, 518 ps for the reference and
weight streams, and 900 ps for AHB-Lite and ``irq``. Every input is driven by
a ``BUFx4_ASAP7_75t_R``, which stands for the repeater at the edge of the
abutting observation FFT and at the end of the beamformer's bus, and every
output drives 3 fF, which is about two input pins of such a repeater and a few
micrometres of wire to it. The stream inputs reach their first registers
through at most a few gates of framing and enable logic, the stream ready
outputs come straight from registers, and no port reaches another port through
logic alone.

3 Units and data flow
=====================

Data flows west to east. The following table lists the units, one module per
file. SRAMs, clock gates and synchronizers are instantiated only through their
wrappers.

======================  ==================================================================
Module                  Function
======================  ==================================================================
``evm_obs_in``          Skid register at the west port, symbol framing checks
``evm_staging``         Antenna and subcarrier counters, sample station, fan-out to lanes
``evm_wgt_addr``        Address of the next expected antenna sample, for the active set
``evm_lane``            Operand registers, 12 x 16 complex multiply to carry-save,
                        single-cycle accumulator (``LANES`` copies)
``evm_wgt_store``       16 weight banks in two sets, read-data stations
``evm_wgt_load``        Weight stream loader into the idle set
``evm_ref_fifo``        Reference buffer of 8 beats
``evm_ctrl``            Arm, disarm, clear, swap, alignment recovery, clock enables
``evm_equalizer``       One complex multiplier shared by the four layers
``evm_chest``           Correlation and reference energy sums per RB and layer
``evm_divider``         Shared iterative divider forming the gains
``evm_error``           Error, energies and per-RB sums, read-modify-write of the sum grid
``evm_grid``            Eight grid macros with their arbitration, clear and host reads
``evm_ahb``             AHB-Lite slave
``evm_regs``            Register file, events and interrupt
``evm_cdc``             Command, event and grid-read handshakes, status synchronizers
``evm_sync``            Two-stage synchronizer
``evm_reset_sync``      Reset synchronizer, asynchronous assert, synchronous release
``evm_sram_256x64``     Wrapper of ``fakeram_256x64``
``evm_clock_gate``      Wrapper of ``ICGx1_ASAP7_75t_R``
``mottramite_evm``      Top level
======================  ==================================================================

``LANES`` is a parameter of the package ``evm_pkg``. At 4, lane L serves
layer L and the input accepts one sample a cycle. The first synthesis at four
lanes gave 55,118 cells, of which each lane took 5,567. Two lanes would give
about 44,000 before the cost of interleaving two layers in a lane, 6,000 from
the planned 50,000 against 5,100 at four lanes, so four lanes come nearest and
the RTL is built for four lanes only.

4 Arithmetic
============

4.1 Combining
-------------

All values are two's complement, and every right shift is arithmetic and
truncates towards minus infinity. A sample is s = (sI, sQ) of 12 bits, and a
weight w = (wI, wQ) of 16 bits. For layer L and antenna a of the current
subcarrier, the lane forms the 29-bit product terms

    pI = wI * sI - wQ * sQ
    pQ = wI * sQ + wQ * sI

and accumulates them over the 16 antennas into a 33-bit accumulator. The
layer symbol is y = acc >>> 15, 18 bits for each of I and Q, which holds
every possible sum. The back end works on ys = y >>> YSHIFT, where YSHIFT
(0 to 15) is taken from CONFIG at arming. YSHIFT brings the layer symbols to
the scale of the ideal symbols, so that the gains stay near 1.

The weight is taken without conjugation. The weight for layer L, antenna a,
RB r comes from group r / 4 (integer division).

4.2 Channel estimation
----------------------

On a DMRS symbol, for each RB r and layer L, over the 12 subcarriers k of the
RB, with the ideal symbol x = (xI, xQ) of 8 bits:

    cI = ysI * xI + ysQ * xQ          (27 bits)
    cQ = ysQ * xI - ysI * xQ
    C  = sum of c over the RB (30 bits, signed)
    P  = sum of xI^2 + xQ^2 over the RB (20 bits, unsigned)

The RB is invalid when P < ENERGY_THRESHOLD, or when both abs(CI) and abs(CQ)
are below CORR_THRESHOLD. A CORR_THRESHOLD of 0 is taken as 1, so that a zero
correlation is always invalid. An invalid RB gets the estimate word with only the
invalid flag set, and RB_INVALID is raised.

4.3 Gain
--------

For a valid RB the gain is g = P * conj(C) / abs(C)^2, computed as follows.

1. n is the smallest shift (0 to 14) for which both CI >>> n and CQ >>> n lie
   in -32768 to 32767. The normalized correlation is Cn = C >>> n, 16 bits.
2. K = CnI^2 + CnQ^2, 32 bits, unsigned. K is not 0 for a valid RB.
3. For each part, A = P * abs(CnI) (or abs(CnQ)) and B = K * 2^n. The
   magnitude is q = floor(A * 2^13 / B), limited to 32767.
4. gI = q with the sign of CnI, and gQ = q with the opposite sign of CnQ.
   A part whose Cn is 0 gives 0.

The gain is in 2.13 format. The divider is radix 2 and restoring, one quotient
bit a cycle. A valid layer takes 43 cycles (normalization, K and the first
numerator in 10, then two quotients of 15 steps with one cycle of set-up each,
and one to finish), which is 21.5 cycles per real quotient, and an invalid
layer 1 cycle. The four complex gains of an RB are written within 174 cycles
of layer 3's estimator sum for the RB's last subcarrier (edge 12 of section
6), inside the 192 cycles of an RB at four lanes. The divider keeps the four
layers' (C, P) of one RB while the estimator sums the next.

The estimate word written for RB r and layer L holds gI, gQ, CnI[15:4],
CnQ[15:4] and n, as the interface document, section 6.4, lays out.

4.4 Error and energies
----------------------

On a data symbol, for each subcarrier and layer, with the gain g of its RB:

    zI = (gI * ysI - gQ * ysQ) >>> 13
    zQ = (gI * ysQ + gQ * ysI) >>> 13
    e  = z - x, each part limited to -32768 to 32767
    ee = eI^2 + eQ^2 (32 bits, unsigned)
    xx = xI^2 + xQ^2 (16 bits, unsigned)

The error unit sums ee and xx over the subcarriers of an RB in registers, and
at the RB's last subcarrier adds them to the stored word of that RB and
layer, each part limited to 2^32 - 1. A written part that equals the limit
raises SATURATED. The sums are added only when the subcarrier counts (section 7.3)
and the RB's estimate word is valid.

5 Memories
==========

All 24 memories are ``fakeram_256x64``: 256 words of 64 bits, one port, 16.72
x 42.0 um, 218 ps from clock to output in a typical-only view. A read returns
the addressed word after the edge on which ``ce_in`` was high, and the output
is unknown after an edge with ``ce_in`` low. The following table gives their
use.

===========================  =====  ===================================  ========================================
Instances                    Count  Address                              Word
===========================  =====  ===================================  ========================================
``u_wbank_l<L>_s<S>_b<B>``   16     {group[5:0], antenna[2:1]}           Two weights, even antenna in [31:0],
                                                                         odd in [63:32], each I in the low half
``u_grid_est_l<L>``          4      RB                                   Estimate word
``u_grid_sum_l<L>``          4      RB                                   Sum word
===========================  =====  ===================================  ========================================

L is the layer, S the set and B the bank, with B = antenna[3]. The loader
pairs two weight beats into one word for every layer, because the macro has
no write mask, and writes the four layers' banks of the idle set together on
the odd beat.

While armed, the lanes read the active set's bank of the next expected
antenna on every cycle, so that the word is valid whenever the sample
arrives. The word serves the even and the odd antenna. While a swap is ready
(requested, and the idle set loaded), the read of antenna 0 of the first
subcarrier of each symbol, which is issued before the symbol's flags are
seen, reads both sets at the same address, and the read-data station keeps the
one that the first beat's DMRS flag selects. The loader is stopped in that
state, so that read never meets a write.

6 Pipeline and latency
======================

Two latency bounds apply: the last antenna sample of a subcarrier at the input
port to its error term in the RB sum at most 14 cycles, and weight bank
address to lane operand at most 4 cycles. The following table gives the
register stages for the last antenna sample of a subcarrier, counted from the
clock edge at which it transfers at the port (edge 0), at four lanes.

======  ==============================================  ==================
Edge    Stage                                           Place
======  ==============================================  ==================
0       Port register slice                             West edge
0       Weight address register loads the next address  West
1       Input register; memories capture that address   West; lane columns
2       Sample station; read-data station               Channel; pin channels
3       Lane operands (sample, weight)                  Lane
4       Partial products in carry-save form             Lane
5       Accumulator, single cycle                       Lane
6       Symbol hand-off (ys of four layers, reference)  Back end
7+L     Equalizer stage 1, layer L                      Back end
8+L     Equalizer stage 2: product, error               Back end
9+L     Energy squares; estimator sums on DMRS          Back end
10+L    RB sum registers; sum word read                 Back end
11+L    Updated sum word                                Back end
12+L    Sum word written to the grid                    Back end
======  ==============================================  ==================

Layer 3 reaches its RB sum register at edge 13, one cycle inside the bound
of 14, and its grid word is written at edge 15. The port register slice
costs the cycle, and it keeps the input logic out of the cycle that the
port budget leaves (section 10). Weight address to
lane operand is 3 cycles, one inside the bound of 4. A station added for a
long bus must be entered here and in the bus plan.

The pipeline after the lane operands never stalls. The input stalls instead,
in the cases that the interface document, section 3, lists.

7 Core control
==============

7.1 States
----------

``evm_ctrl`` holds one of the states below.

==============  ==================================================================
State           Meaning
==============  ==================================================================
DISARMED        Streams discarded, datapath clocks stopped
ARM_REFERENCE   Arming or restarting, no reference first beat at the buffer head
ARM_OBSERVE     A reference first beat at the buffer head, waiting for an
                observation first beat
RUN             Pairing and processing symbols
DRAIN           Last symbol accepted, waiting for the pipeline and sums
==============  ==================================================================

ARM moves DISARMED to ARM_REFERENCE. A DISARM (or a fabric reset alone) in
ARM_REFERENCE or ARM_OBSERVE moves to DRAIN at once, and in RUN it moves to
DRAIN after the last beat of the symbol in progress, or at once between
symbols, also while a first beat waits for gains. DRAIN returns to DISARMED
when the front end and the back end are idle, and the reference buffer is
emptied once the last subcarrier has been paired. An ARM that arrives while a
clear runs takes its configuration copy at once and waits for the clear. An
alignment or framing error in RUN flushes the pipeline and returns to
ARM_REFERENCE.

The reference buffer follows the reference stream's framing in every state
with one flag, set by a first beat and cleared by a last beat, and set by a
core reset. After ARM, and when a stored first beat turns out to be stale, it
seeks: it pops entries ahead of the next first beat, one a cycle, and into an
empty buffer it keeps only a first beat. After an error it recovers: it pops
from the head up to and including the next beat with a last flag, or up to a
first beat other than the first one popped, one a cycle. A last flag on the
first beat popped does not end the recovery when the pair failed on that
flag, that is when the reference beat carried a last flag and the
observation subcarrier did not. ARM_REFERENCE moves
to ARM_OBSERVE when a first beat reaches the head. In either state an
observation first beat enters the input register and starts RUN, and its
subcarrier 0 waits until the seek or the recovery has left a beat at the head.

The buffer also keeps the distance d of the interface document, section 7.1,
as a saturating 16-bit count. Each reference beat that is popped, flushed or
dropped on arrival adds 16, each observation beat taken at the input removes
1, and every pair without error sets it to 0, because the next observation
beat is then antenna 0 of the head's subcarrier. A known flag is set by such
a pair and cleared by a cycle in which the observation input was ready and
no beat was offered. Such a cycle shows a source that is not behind its
schedule, and it also comes whenever a source stops or restarts its streams,
which breaks the count. The first seven cycles after a core reset do not
count, because the port slice refills then. The count and the flag are reset
to 0 and known only while ``rst_n`` and the fabric reset, synchronized into
``clk``, are asserted at once. A core reset alone holds them, and adds 16
for each reference beat that it drops in the buffer and the port slice and
for a beat that the slice takes at the reset's first edge, which the slice
flags for one cycle. The count then stays exact but for the observation
beats that the reset drops.

The lead of the next reference beat is d plus 16 for each beat in the buffer
and the port slice. While d is known, the slice's ready register falls when
one more beat would take the lead past a limit: 160 in RUN, 96 in the other
states, and 16 from a reset of both domains to the next good pair, which
sets an exact flag. The ready register also falls in a cycle that takes a
beat when a second beat would pass the limit, so the lead never passes it.
The limit does not act while antenna 15 waits in RUN or DRAIN with no beat
at the head, so it cannot stall a run. Outside RUN the reference would
otherwise catch up with its schedule while discarded, with the observation
source up to 186 cycles behind its own for each wait for gains, and a reset
of both domains would then start d from a lead that the window does not
hold. 96 leaves the nominal lead, at most 80, untouched.

After ARM the pairing follows the interface document, section 7.1. While d
is known and exact, a symbol's own reference first beat lies at d = 0 and a
neighbour's at least 192 beats away (a one-RB symbol). A core reset alone
drops up to 4 observation beats in the port slice, the skid register and the
count's one-cycle lag, which d does not count, so the own first beat then
lies anywhere from 0 to +4. A reset of both domains starts d at 0, while the
next reference beat leads by at most the limit at that moment, 160 in RUN
and 96 otherwise, and by up to 16 more for each further reset of both
domains before a good pair. While that lead stays within 160, it and a
reference that follows by up to 14 beats put the own first beat anywhere
from -160 to +14. At power-up the sources lie within a run's offsets, which
gives the same range. The window from -168 to 23 holds all of these with 8
beats to spare, which covers the two cycles by which d trails the input, and
leaves out every neighbour, which then lies at +32 or more or at -178 or
less.

While d is not known, both sources are on their schedules. In ARM_OBSERVE the
stored first beat is then taken while fewer than 168 observation beats were
discarded there, and otherwise the buffer is emptied and seeks again. The
bound of 168 lies between the largest lead that the buffer and the port slice
allow (10 subcarriers, 160 observation beats) and the smallest count behind a
first beat of the symbol before (192 beats of a one-RB symbol less the 14 by
which the reference may follow and the first beat itself, 177). Under either
rule, a first beat in ARM_REFERENCE is discarded while the stream flag shows
a reference symbol whose first beat was discarded.

After an error the pairing follows section 7.2 of the interface document and
uses neither d nor a count, because a reference source that was held by a
full buffer can bring the next symbol's first beat in early. A failed pair
pops nothing, so its reference beat is the first one that the recovery pops.

7.2 Weight sets
---------------

The control keeps the active set, the idle set's loaded flag and the swap
request. The loaded flag clears at the first beat of a load and at a swap, and
sets after a good last beat. A swap takes effect when the swap is requested,
the idle set is loaded, and either a DMRS symbol's first beat enters the input
register, or no observation first beat can enter (DISARMED, DRAIN, and
ARM_REFERENCE while a first beat would be discarded). The weight banks are
read in ARM_REFERENCE, ARM_OBSERVE and RUN.

7.3 Counting
------------

A flag ``gains_valid`` is cleared at arming and at every alignment recovery,
and set in the cycle after the last hand-off of a DMRS symbol. The next
symbol's first beat then waits until every gain of that symbol is written. A data subcarrier counts
when ``gains_valid`` is set at its first beat. DMRS subcarriers always feed
the estimator while in RUN.

7.4 Clock enables
-----------------

The clock gates of staging, lanes, estimator, divider, equalizer and error
unit are open in every state but DISARMED, and while the core is in reset.
Each reference buffer entry and each read-data station has a gate of its own,
open only when it loads. The input port logic, the crossing receivers and the
control run on the free clock. The weight loader's gate is open while
``wgt_tvalid`` is high or a word is being written. The grid store's gate is
open while it has a request, and each macro's ``ce_in`` rises only for an
access. While disarmed the weight banks are not enabled.

8 Crossings
===========

Four channels cross between the clocks, each in ``evm_cdc``:

* Commands, fabric to core: a toggle handshake carrying the command and, with
  ARM, the configuration as qualified data held stable by the sender until the
  acknowledge returns.
* Events, core to fabric: the core collects event bits into a pending vector,
  and sends it with an acknowledged toggle handshake whenever none is in
  progress.
* Grid reads, fabric to core and back: a request toggle with the address as
  qualified data, and an acknowledge toggle with the 64-bit word held in a
  register until the next request.
* Status, core to fabric: one two-stage synchronizer for each bit of STATUS.

Every toggle passes a two-stage ``evm_sync``. The handshake registers of both
domains are reset while either domain is in reset. Each domain also samples
the other's reset as data, in the core's disarm request and in the slave's
ERROR response, and there it passes a two-stage ``evm_sync`` of the sampling
clock after the reset synchronizer, because its assertion is asynchronous. A
grid read pending when the core enters reset is answered with ERROR once the
slave's synchronized view shows the reset, and a fetch sends its request only
while that view shows the core out of reset.

9 Unit interfaces
=================

9.1 Front end to back end
-------------------------

The front end (input, staging, lanes, reference buffer, control) hands each
subcarrier to the back end at edge 5 on the signals below, all on ``clk``.

==========================  =====  ========================================================
Signal                      Width  Meaning
==========================  =====  ========================================================
``handoff_valid``           1      One cycle for each paired subcarrier
``handoff_ys``              4x36   ys of layers 0 to 3, {Q[17:0], I[17:0]}
``handoff_x``               64     Reference beat data, layout as ``ref_tdata``
``handoff_dmrs``            1      The subcarrier belongs to a DMRS symbol
``handoff_rb``              8      RB index within the symbol
``handoff_rb_first``        1      First subcarrier of its RB
``handoff_rb_last``         1      Last subcarrier of its RB
``handoff_symbol_last``     1      Last subcarrier of its symbol
``handoff_count``           1      Data subcarrier whose sums are added (section 7.3)
``prefetch_valid``          1      One cycle when antenna 0 of the first subcarrier of an RB
                                   of a data symbol enters the input register
``prefetch_rb``             8      That RB
``gains_pending``           1      From the back end: an estimate of the current or last
                                   DMRS symbol is not yet written
``back_end_busy``           1      From the back end: a subcarrier, gain or sum is in flight
==========================  =====  ========================================================

9.2 Grid store
--------------

``evm_grid`` serves, in this order of priority: clear, estimate writes from
the divider, sum reads and writes from the error unit, gain prefetch reads
from the equalizer, and host reads. The datapath never presents two accesses
to one macro in one cycle, and host reads wait for a free cycle of the
addressed macro. A host read therefore waits at most one read-modify-write,
or until a running clear ends.

9.3 Crossing to core
--------------------

``evm_cdc`` gives the core one-cycle pulses ``command_arm``,
``command_disarm``, ``command_clear`` and ``command_swap``, the configuration
``config_yshift``, ``config_corr_threshold`` and ``config_energy_threshold``
(stable from before ``command_arm`` until the next command), a grid read
request pulse with ``grid_read_select[2:0]`` ({grid, layer}) and
``grid_read_rb[7:0]``, and takes back ``grid_read_done`` with
``grid_read_data[63:0]``, the event pulses of the EVENTS register and the
levels of the STATUS register. ``host_reset`` is high while the fabric domain
is in reset, as seen in the core through its reset synchronizer and a
two-stage ``evm_sync``.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The macros take 24 x 16.72 x 42.0 = 16,853 um2. The first synthesis at four
lanes gave 51,973 cells of 6,536 um2, so 48% starting utilization gave a core
of 48,660 um2, which at 2.5:1 is 347.058 x 140.400 um on the site grid and
the M4 pitch. With a margin of 2.16 um the die is 351.378 x 144.720 um
(50,851.4 um2). This outline was frozen at RTL freeze, and the flow takes it
as fixed figures, so that a later RTL change moves the utilization and not
the outline. The RTL with the port register slices synthesizes to 6,702 um2
of cells, 48.3% of the core.

10.2 Macros and columns
-----------------------

Macros stand in a north row and a south row, flush with the core edges,
twelve each, so the central channel is 140.4 - 2 x 42.0 = 56.4 um high, less
the halos. They stand in pairs: a mirrored macro (MY, pins east) and an
unmirrored one (R0, pins west) face a shared pin channel, so that the rows in
the channel reach the pins. The core is cut into seven equal columns of
49.6 um: the input region and six macro columns. A pair then leaves a pin
channel of 49.6 - 2 x 16.72 = 16.1 um, above the 14 um that the taps need.
The columns are given below, west to east.

=====================  ================================  ================================  =====================================
Column                 North pair                        South pair                        Logic in the channel
=====================  ================================  ================================  =====================================
Input region           None                              None                              Input register, staging, weight address
Lane 0 to lane 3       Layer L, set 0 and 1, bank 0      Layer L, set 0 and 1, bank 1      Lane, read-data stations
Back end, 2 columns    ``u_grid_est_l0`` to ``l3``       ``u_grid_sum_l0`` to ``l3``       Back end, reference buffer, loader,
                                                                                           AHB and crossings
=====================  ================================  ================================  =====================================

The input region was kept. A trial placement without it, with the six macro
columns spread over the whole width and 24.4 um pin channels, gave 350,752 um
of wire after detailed placement against 331,432 um, at about the same slack
(-1.7 against -2.8 ps with ideal clocks), because wider columns move the
lanes and the back end apart. The observation port cells stand in the input
region beside their pins (section 10.3). The input register and the staging
stations are placed by the lanes that they feed.

Signals route on M1 to M7 and cross the macros on M5 to M7. M8 and M9 carry
power only.

10.3 Pins
---------

The observation stream enters on the west edge in the channel. The reference
and weight streams enter on the east edge. AHB-Lite, ``irq``, ``hclk`` and
``hresetn`` enter on the south edge under the back end on vertical layers and
run north over the sum macros on tracks that the strap plan keeps free.
``clk`` enters at the centre of lane 2's south pin channel (x = 175.7 um),
so that its first buffer stands on rows and not on a macro. ``rst_n`` and the
scan pins are spread along the rest of the south edge.

The registers that a stream port reaches through logic, the logic in between,
and the registers that drive the stream outputs are moved after global
placement into a strip along their pins' edge, at least 8 um wide and sized
for their cells at 30% density. Global placement had pulled the weight
port registers up to 250 um from their pins, toward the weight banks. A
fence in global placement made the placer diverge.

10.4 Clock tree
---------------

The ``clk`` tree starts at its south pin and is built over the registers and
clock gates, in clusters of at most 20 registers and 40 um, on a wire model
of M5. Every clock gate takes ``clk`` itself, so that the tree has one level
of gating. A read-data station's gate combines the lane enable with its own
load enable instead of standing behind the lane gate, because a gate behind a
gate adds its depth to the insertion delay of every register. Clock gates
are placed by their loads.

The tree builder puts the registers that no cluster takes into the nearest
cluster whatever its extent, and such a leaf reached across the core with
117 ps of clock slew at TT. After the tree is built, each register more than
20 um from the median of its leaf moves to the leaf of the same branch whose
median is nearer, a buffer that the builder put on a leaf for a long wire is
fed from the leaf's parent instead, and each leaf buffer moves to the centre
of its registers. A leaf whose registers still spread over more than 60 um
is split in two, at the middle register, or at the widest gap when it holds
fewer than four.

The tree builder balances each clock gate's subtree against the register
tree with delay buffers ahead of the gate. Behind a chain of four delay
buffers that it shares with the error unit's and lane 3's gates, it gave the
grid store's gate and the lane 3 bank 1 station gate four more of their own,
so their registers arrived 76 ps after the ``clk`` register mean at SS in run
23 on placement parasitics, while the other station gates, with the same two-level subtree, arrived
within 19 ps of it. After the tree is built, a delay buffer is therefore
taken out when every register below it arrives later than the ``clk``
register mean by more than the buffer's own delay.

The SRAM clock pins are taken off the tree before it is built, since the
builder would give them a shallow tree of their own. Each SRAM column is
then given a clock arrival inside its window (section 10.5): the four banks
of a lane, the four grid estimate macros and the four grid sum macros each
share a column buffer in the central channel, and a BUFx8 at each clock pin
drives the pin's 25 fF alone. The column buffer is tapped from the net of
its clock's tree whose arrival puts the column on its target, which the flow
finds by measuring the column and moving the tap. A BUFx4 at the tap net's
pin nearest the column drives the wire to the column buffer, so that the
tap net carries one input pin and not up to 80 um of wire, which made every
register below the tapped trunk 15 ps later. A trunk net of ``clk``
serves the weight banks. The grid macros take the grid store's gated clock,
whose output comes too late for them, so the gate takes its clock earlier
from the ``clk`` tree and its registers stand behind a chain of delay
buffers at the gate that returns them to the register mean. Clock nets that
drive only buffers and gates are routed at double spacing on M4 to M7.

Two more steps keep the port registers together. The scan chains are cut
by location before the tree exists, so a chain's last flip-flop, which
drives a ``scan_out`` port, can land on a late leaf. Each chain end that
arrives more than 15 ps from the stream port registers' mean changes places
in its chain with a flip-flop within 60 um that arrives near that mean. The
reset synchronizers of ``clk``, whose reset comes from a port, get a leaf of
their own fed one stage higher.

A leaf of the free-running branch can still reach its far registers late
when its trunk gets there over a long wire behind the branch's delay
buffers. The weight loader's port registers arrived 64 ps after the port
registers' mean at SS in run 53 that way, and the one leaf near the root
that arrives early kept the delay-buffer step from acting. The registers on
port paths are therefore found as sign-off finds them, from every data input
but ``scan_en`` and to every output, and each one more than 20 ps from its
clock's port-register mean at SS leaves its leaf. Those of one leaf get a
BUFx8 leaf buffer at their centre, fed by a BUFx4 at the nearest pin, within
80 um, of the branch net whose measured arrival puts them nearest the mean.
The leaf that they left moves its buffer to the centre of the registers that
remain. Last, a leaf whose registers see more than 58 ps of clock slew at SS,
about 48 ps at TT, takes the next larger buffer of the tree's list.

The chains are then reordered along the tree, before its hold repair, so
that a flip-flop's SI is driven from a flip-flop on the same leaf wherever
possible. A hop between leaves carries their skew and the OCV of the clock
paths after their common point, about 17 ps at FF between leaves that share
no parent, and that was the cause of most scan-path hold buffers. Each clock
domain's leaves are walked depth first from its root, nearest first, with
the chain ends kept at their port registers and each synchronizer pair kept
together. The walk of ``clk`` is cut into the eight chains at leaf
boundaries. The SI pins between flip-flops then get a hold margin of 5 ps of
their own, above the 10 ps uncertainty, in a repair pass apart from the D
pins at the tree stage and at global route. The SI pins lost 4.1 ps of hold
slack at the 95th percentile from global route to extraction, and the hold
round at FF after routing repairs the rest with 3 ps.

The following table gives the routed tree of run 30 with its extracted
parasitics (``make clock-tree``, one session a corner). The spread is the
largest distance of a port register from the port registers' mean. The
port registers are the 355 registers of ``clk`` and 142 of ``hclk`` that a
port reaches or that drive a port.

=============================  ==============  ==============  ==============
Figure                         SS (ps)         TT (ps)         FF (ps)
=============================  ==============  ==============  ==============
``clk`` insertion, mean        336.7           250.3           201.7
``clk`` insertion, range       297.9 to 380.2  219.6 to 287.9  175.6 to 238.4
``clk`` skew                   82.3            68.3            62.8
``clk`` port-register spread   28.3            26.0            25.3
SRAM clock pins                308.8 to 353.2  229.9 to 261.9  185.0 to 209.9
``clk`` clock pin slew, worst  61.8            49.0            43.8
``hclk`` insertion, mean       136.7           103.2           84.4
``hclk`` skew                  8.3             7.2             6.8
=============================  ==============  ==============  ==============

The port registers' spread is held to 40 ps at every corner and the clock
slew to 50 ps at TT before routing (``make cts-clocks``), which leaves 7 ps
of the 47 ps limit and 10 ps of the 60 ps limit for routing.

10.5 SRAM clock schedule
------------------------

Moving an SRAM column's clock changes three kinds of path by the same
amount. An earlier clock takes setup slack from the paths into the macros
(address, enables and write data, which cross the core from the weight
address register, the loader and the back end) and gives it to the read-data
registers, whose paths start at the macro's 218 ps clock-to-output. It also
gives hold slack to the paths into the macros, whose view asks 50 ps of
hold on every input, so that a late column costs hold buffers on the write
data. The window of each column is bounded below by setup into its macros at
SS and above by setup of its read-data registers at SS, each with 50 ps kept
for routing, the ECO and the difference between the flow's view and
sign-off's. Within the window the target puts the column's earliest clock
pin 13 ps above the lower bound, as early as setup into the macros
allows, because hold at FF improves with every picosecond that the column
comes earlier.

The bounds come from run 23's routed database: the worst endpoint slacks of
sign-off's ``timing/func/SS`` and the SRAM clock arrivals with the extracted
parasitics (``make clock-tree``). The following table gives them, in ps from
the ``clk`` register mean at SS. Since the worst path into a column may end
at its latest macro, the lower bound is the column's latest arrival less its
setup slack into the column plus 50 ps. Since the worst read-data path may
start at its earliest macro, the upper bound is the earliest arrival plus
the read-data slack less 50 ps.

==========  ==============  ==========  ===========  ==========  ===========  ======
Column      Run 23          Setup into  Read-data    Window      Window       Target
            arrival         SS          setup SS     at SS       at FF
==========  ==============  ==========  ===========  ==========  ===========  ======
Lane 0      +43.1 to +50.7  +122.9      +117.0       -22, +110   -100, +40    -9
Lane 1      +28.1 to +36.5  +128.5      +139.6       -42, +117   -100, +40    -29
Lane 2      +46.8 to +54.1  +123.7      +143.6       -19, +140   -100, +40    -6
Lane 3      +78.0 to +86.4  +140.2      +149.1       -3, +177    -100, +40    +10
Grid est    +142.8 to       +210.3      +157.9       -17, +250   -100, +40    -4
            +143.3
Grid sum    +134.6 to       +190.0      +181.3       -3, +265    -100, +40    +10
            +136.3
==========  ==============  ==========  ===========  ==========  ===========  ======

At FF, setup has more than 180 ps to spare on every SRAM path, so the window
there is set by hold. Its upper bound, +40 ps from the register mean, caps
the hold repair on the write data, and sign-off's hold check at FF judges
each write path against its own writer. Its lower bound, -100 ps, keeps the
read-data registers' hold, since the macro's clock-to-output is 196 ps at FF
with the 10% early derate of its typical view, and the latest register of
run 23 at FF came 50.1 ps after the mean. A column at -100 ps read by that
register keeps 35.9 ps before its data path, against the 10 ps hold
uncertainty and the flip-flop's hold time. The target is set for the earliest pin because the south bank
of a lane is clocked about 12 ps before the north bank.

The scan shift mode moves no SRAM path: the macros are not on a chain, their
inputs are the same nets in both modes, and at 10 ns every setup bound has
more than 9 ns to spare. While the block is disarmed the grid store's gate
is enabled for each access and for the cycle that returns its data, and its
registers and the grid macros keep their arrivals whether the gate is open
or closed, since a closed gate holds its output low and moves no edge. The
gate now takes its clock about 150 ps earlier than in run 23, which its
enable path at SS must absorb (284 ps of slack on placement parasitics in
run 23).

Every SRAM clock pin is checked against its column's window at SS and at FF
after the tree, on placement parasitics (``make cts-clocks``), and a copy of
the database with twelve small buffers ahead of one grid macro's clock pin
must fail that check (``make cts-clocks-bad``).

10.6 Power grid
----------------

Rails run on M1 and M2, straps on M5 to M7 join the macros' M4 pins, and a
mesh on M8 and M9 carries the current. Each macro is taken to draw 5 mW, so
the macro rows carry about 120 mW in about 24,000 um2, or about 5 W/mm2,
about twice the block average, and the strap pitch over the rows is set for
that band. The static IR drop limit is 3% of the supply on each rail, and
the block is a leaf of its unit, so that limit is its own drop, fed over its
M9 supply pins.

At 0.7 V the 24 macros draw about 171 mA on each rail, and the limit is
21 mV. The following table gives the straps.

=====  ==========  ==========  ============  ==============================
Layer  Width (um)  Pitch (um)  Direction     Use
=====  ==========  ==========  ============  ==============================
M1     0.018       0.54        Horizontal    Cell rails
M2     0.018       0.54        Horizontal    Cell rails, doubled
M5     0.120       5.40        Vertical      Rows to M6 over the channel
M5     0.120       2.70        Vertical      Over the macros, to their M4
                                             pins
M6     0.288       5.40        Horizontal    Core straps
M7     0.544       10.80       Vertical      Core straps
M8     1.600       21.60       Horizontal    Mesh
M9     1.600       21.60       Vertical      Mesh and supply pins
=====  ==========  ==========  ============  ==============================

The M5 straps over the macros stand at half the core pitch, because the
macro rows carry twice the block average and each macro reaches the grid
only through its M4 pins. The M6 to M7 and M7 to M8 vias use a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, because the default via arrays
break the via spacing rules. Signal tracks on M5 and M7 between the straps
carry the AHB pins north over the sum macros.

11 Power
========

Idle standard-cell power must be at most 15% of full load. While disarmed the
datapath clock gates are closed, stream beats are discarded, and the weight
banks are not enabled. The weight loader, the grid store and the crossing
receivers have clock enables of their own, so that weights load, results are
read and sums are cleared while disarmed. The idle figure is taken with the
streams running and no weight load or register traffic. SLVT cells are at most
32% of the cells.

The ratio is measured by ``make idle-power`` on the final netlist with its
extracted parasitics. The testbench's workload run gives the activity of two
windows. The disarmed window runs from 328 to 6,110 ns (6,145 cycles, four
symbol times of 1,536 cycles) with both streams valid, and the load window
from 7,172 to 17,700 ns (11,188 cycles) of sustained armed traffic. Every
one of the 217,375 cell pins is annotated from the trace in both windows.
The 24 macros are left out, because their power comes from a typical-only
view. The following table gives run 66, with run 61's ratio beside it.

=======  ==============  ==============  =========  ============  ==========
Corner   Disarmed (mW)   Load (mW)       Ratio      Run 61        Limit
=======  ==============  ==============  =========  ============  ==========
TT       3.289           27.219          12.09%     11.45%        15%
SS       3.540           22.529          15.72%     14.53%        given only
=======  ==============  ==============  =========  ============  ==========

The RTL between runs 61 and 66 adds the reference lead limit, whose port
slice keeps its clock while it holds a beat, and the layout is new. How much
of the rise comes from each was not measured. At SS the ratio lies over 15%, where the limit
is not given. Clock power is 1.48 of the 3.29 mW of the disarmed figure at
TT. The activity comes from a simulation without cell delays, so glitch
power is left out of both windows.

12 Verification
===============

The Python reference model in ``model/`` follows sections 4 to 7 bit for bit.
The self-checking testbench in ``tb/`` is written from this specification and
checked against the model. Its workload run keeps every source valid and
prints ``FIGURE subcarrier_cycles`` and ``FIGURE lanes``, with a disarmed and
an armed window for the idle and full-load activity.

13 Layer disable
================

13.1 Registers and gating
-------------------------

LAYER_DISABLE stops chosen layers from writing the grid and from raising
RB_INVALID and SATURATED while armed. Its behaviour at the ports and registers
is given in the interface document, section 6.5. The field follows the path of
YSHIFT. It is a register of ``evm_regs`` in the ``hclk`` domain. ``evm_cdc``
loads a held word from it when ARM is issued, which crosses as qualified data
with the other held words (section 8), and copies that word into its core copy
on ``clk`` at the ARM toggle. ``evm_ctrl`` takes the armed copy when ARM is
accepted and keeps it until the disarm completes. The armed copy runs on the
free clock of the control, because the gated clocks of the divider and the
error unit are still stopped when ARM is accepted.

The armed copy gates each layer's estimate write enable in ``evm_divider``,
its sum write enable in ``evm_error``, and its RB_INVALID and SATURATED event
terms. Every gate stands ahead of a register, never after the last register
before a macro pin, so the paths into the grid macros and the SRAM clock
windows of section 10.5 stay as they are. The divider's busy term and the
error unit's drain term keep reading the ungated strobes, so that no
handshake, gain wait or disarm moves by a cycle. The grid store takes both
strobes. The ungated one requests the access and raises the macro's chip
enable with its address, and the gated one sets the write enable. A disabled
layer's macro therefore sees the same access cycles as in release 1.1 with
its write enable low, so its read data and the host read arbitration behave
as with the layer enabled.

13.2 Registers added by the field
---------------------------------

The field adds 16 register bits for the field and its copies (``u_regs``
``register_layer_disable``, ``u_cdc`` ``layer_disable_hold_q`` and
``config_layer_disable``, ``u_ctrl`` ``core_layer_disable``), eight gated
copies of the write strobes (``u_divider`` ``estimate_write_enable``,
``u_error`` ``sum_write_enable``), and one register (``u_error``
``saturated_enable``) that marks a written word of an enabled layer.
SATURATED is the saturation register ANDed with that mark, ahead of the event
register of the crossing, and RB_INVALID is gated at the divider's event
register. With LAYER_DISABLE at 0 the block behaves cycle for cycle as
without the field.

The field was first built as a functional ECO on the routed database of
release 1.1 (release 1.2). From release 1.3 it is part of the RTL and is
synthesized and laid out with the rest of the block, and the function of
release 1.3 equals that of release 1.2.
