..  ---------------------------------------------------------------------------
..  interface.rst
..  Ports, stream framing and register map
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM interface
=====================================

1 Overview
==========

Mottramite-EVM (``mottramite_evm``) takes the coupler observations of 16
antennas, the ideal layer symbols and the precoder weights as AXI4-Stream
inputs on the core clock ``clk``, and presents its configuration and results
through an AHB-Lite slave on the fabric clock ``hclk``. The two clocks are
asynchronous. This document gives everything that is seen at the ports and in
the registers. The arithmetic and the internal pipeline are given in the
Mottramite-EVM specification.

2 Ports
=======

The following table lists every port. Directions are seen from the block.

==================  =====  ======  ========  =============================================
Port                Dir    Width   Clock     Function
==================  =====  ======  ========  =============================================
``clk``             in     1                 Core clock, 941 ps
``rst_n``           in     1       async     Core reset, active low
``hclk``            in     1                 Fabric clock, 2 ns
``hresetn``         in     1       async     Fabric reset, active low
``obs_tvalid``      in     1       clk       Observation stream valid
``obs_tready``      out    1       clk       Observation stream ready
``obs_tdata``       in     32      clk       One antenna sample
``obs_tlast``       in     1       clk       Last beat of a symbol
``obs_tuser``       in     2       clk       Symbol flags
``ref_tvalid``      in     1       clk       Reference stream valid
``ref_tready``      out    1       clk       Reference stream ready
``ref_tdata``       in     64      clk       Four ideal layer symbols of one subcarrier
``ref_tlast``       in     1       clk       Last beat of a symbol
``ref_tuser``       in     2       clk       Symbol flags
``wgt_tvalid``      in     1       clk       Weight stream valid
``wgt_tready``      out    1       clk       Weight stream ready
``wgt_tdata``       in     128     clk       Four layers' weights of one antenna
``wgt_tlast``       in     1       clk       Last beat of a weight set
``ahb_hsel``        in     1       hclk      AHB-Lite slave select
``ahb_haddr``       in     16      hclk      Byte address
``ahb_htrans``      in     2       hclk      Transfer type
``ahb_hwrite``      in     1       hclk      Write
``ahb_hsize``       in     3       hclk      Transfer size
``ahb_hburst``      in     3       hclk      Burst type, ignored
``ahb_hprot``       in     4       hclk      Protection, ignored
``ahb_hwdata``      in     32      hclk      Write data
``ahb_hready``      in     1       hclk      Previous transfer complete
``ahb_hreadyout``   out    1       hclk      Slave ready
``ahb_hrdata``      out    32      hclk      Read data
``ahb_hresp``       out    1       hclk      Error response
``irq``             out    1       hclk      Interrupt, active high, level
``scan_en``         in     1       both      Scan shift enable, 0 in functional use
``scan_in``         in     9       both      Scan chain inputs
``scan_out``        out    9       both      Scan chain outputs
==================  =====  ======  ========  =============================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``hclk``. In the RTL the
scan outputs are tied low. ``scan_en`` also holds every clock gate open.

3 Observation stream
====================

A symbol is sent subcarrier by subcarrier, and each subcarrier as 16 beats,
antenna 0 first. A symbol holds a whole number of RBs, from 1 to 256, with 12
subcarriers each. The bit layout of a beat is given below.

=====================  =======================================================
Bits                   Meaning
=====================  =======================================================
``obs_tdata[11:0]``    I, two's complement
``obs_tdata[23:12]``   Q, two's complement
``obs_tdata[31:24]``   Not used
``obs_tuser[0]``       First beat of a symbol (antenna 0 of subcarrier 0)
``obs_tuser[1]``       DMRS symbol, read on the first beat only
``obs_tlast``          Last beat of a symbol (antenna 15 of the last subcarrier)
=====================  =======================================================

It is a framing error when a first beat arrives anywhere but at the start
of a symbol, or a last beat on another antenna than 15 or on a subcarrier that
does not close an RB. A framing error is handled as an alignment error
(section 7). Only beats that are processed are checked. Beats discarded while
disarmed or while waiting for a first beat raise no error.

Each beat passes a two-entry register slice at the port, and ``obs_tready``
is the slice's own ready register. While ``obs_tvalid`` stays high,
``obs_tready`` falls two cycles after a beat starts to wait in the input, and
the two beats taken in between wait in the slice. No beat is lost or
repeated. A beat waits in the input in the following cases:

* it is antenna 15 of subcarrier k and reference beat k is not yet in the
  reference buffer;
* it is the first beat of a symbol that follows a DMRS symbol, and a gain of
  that DMRS symbol is not yet written, at most 186 cycles after that symbol's
  last beat.

A symbol starts when its first beat enters the input register.
``obs_tready`` is also low while the core is in reset, which lasts until the
second ``clk`` edge after ``rst_n`` rises.

While the block is disarmed, observation beats are accepted and discarded.

4 Reference stream
==================

One beat carries the four layers' ideal symbols of one subcarrier. Layer L
lies in ``ref_tdata[16L+15:16L]`` as given below.

============================  ===============================================
Bits                          Meaning
============================  ===============================================
``ref_tdata[16L+7:16L]``      Layer L, I, two's complement
``ref_tdata[16L+15:16L+8]``   Layer L, Q, two's complement
``ref_tuser[0]``              First beat of a symbol
``ref_tuser[1]``              DMRS symbol, read on the first beat only
``ref_tlast``                 Last beat of a symbol
============================  ===============================================

The reference leads the observation. Reference beat k must arrive no later
than observation beat 16k+14 (antenna 14 of subcarrier k), or the observation
stream stalls until it does. The nominal lead is 64 ``clk`` cycles (four
subcarriers) ahead of antenna 0 of the same subcarrier. The reference buffer
holds 8 beats, and a two-entry register slice at the port holds two more.
At the nominal lead at most 6 beats are held in the buffer, so the stream
may run up to four subcarriers further ahead. Beyond that the buffer and the
slice are full and ``ref_tready`` is low until a beat is used: no beat is
lost.

While the block is disarmed, reference beats are accepted and discarded.
``ref_tready`` is low while the core is in reset.

The block also limits the lead of the reference while the distance d of
section 7.1 is known. The port slice takes no further beat while the next
reference beat would lead the next observation beat by more than the limit
below, counted in observation beats past the buffer and the slice. A
reference beat that an observation beat waits for (section 3) is never
held. The limits are given below.

=======================================================  =======================
Condition                                                Limit (beats)
=======================================================  =======================
Symbols are processed: from the first beat of the first  160, the buffer and the
symbol after ARM or after an alignment error, to the     slice
end of the symbol in which DISARM takes effect or to
the next alignment error
At all other times: disarmed, arming and draining        96
From a reset of both domains to the next pair without    16 more than the lead
error (section 7.1), at all times                        at the reset
=======================================================  =======================

The nominal lead puts the next reference beat at most 80 observation beats
ahead, so the limit outside a run holds back only a source that runs further
ahead. Without it, a reference that is discarded while disarmed would catch
up with its schedule while the observation source stays behind its own after
waits for gains (section 3).

5 Weight stream
===============

A weight set is 1,024 beats, group 0 first and within each group antenna 0
to 15. A group holds the weights of 4 RBs (group = RB / 4). One beat holds
the four layers' weights of one antenna:

============================  ===========================================
Bits                          Meaning
============================  ===========================================
``wgt_tdata[32L+15:32L]``     Layer L, I, two's complement, 1.15 format
``wgt_tdata[32L+31:32L+16]``  Layer L, Q, two's complement, 1.15 format
``wgt_tlast``                 Beat 1,023 of a set
============================  ===========================================

Beats always load the idle set, whether the block is armed or not. The idle
set loses its loaded state at the first beat of a load, and counts as loaded
once its 1,024th beat is written with ``wgt_tlast`` high. A ``wgt_tlast`` on
another beat, or its absence on beat 1,023, leaves the set not loaded, sets
LOAD_ERROR and restarts the count at the next beat.

``wgt_tready`` is low while the core is in reset, and while a swap is pending
with the idle set loaded, so that the set that is about to become active is
never overwritten.

6 AHB-Lite slave
================

6.1 Transfers
-------------

The slave takes single transfers and bursts alike, as a sequence of single
transfers (``ahb_hburst`` and ``ahb_hprot`` are ignored). IDLE and BUSY
transfers get a zero-wait OKAY response. Writes of a byte, halfword or word
update only the addressed byte lanes. Reads of any size return the whole
32-bit word. The response is ERROR (two cycles, as AHB-Lite requires) for:

* a transfer larger than 32 bits;
* an address outside the register map and the grid window;
* a write to a read-only register or to the grid window;
* a write to CTRL with more or fewer than one command bit set;
* a grid read that the core cannot answer because the core is in reset, or
  enters reset before it answers.

Register accesses have no wait states, except CTRL writes and grid reads
(section 6.4). A CTRL write takes one wait state, because its command bits are
checked in the data phase, and more while the previous command is still
crossing into the core. A CTRL write while the core is in reset completes
without effect. Only CTRL bits [3:0] are counted, and only when byte lane 0 is
written.

The fabric reset ends at the second ``hclk`` edge after ``hresetn`` rises.
A transfer must not start before then, and one whose address phase comes
earlier is ignored (OKAY, read data 0).

6.2 Register map
----------------

The following table lists the registers. Offsets are byte addresses.

=======  ==================  ======  ===========  =============================================
Offset   Name                Access  Reset        Function
=======  ==================  ======  ===========  =============================================
0x000    ID                  RO      0x4D455604   Block code; bits [7:0] give ``LANES``
0x004    CTRL                WO      0            Commands, one bit a write, reads 0
0x008    CONFIG              RW      0            [3:0] YSHIFT
                                                  [7:4] LAYER_DISABLE, bit 4 + L for layer L
0x00C    CORR_THRESHOLD      RW      0x00000001   [15:0] correlation threshold
0x010    ENERGY_THRESHOLD    RW      0x00000001   [19:0] reference energy threshold
0x014    STATUS              RO      0            Core state, see 6.3
0x018    EVENTS              RW1C    0            Sticky events, see 6.3
0x01C    IRQ_ENABLE          RW      0            Enables for ``irq``, bits as EVENTS
=======  ==================  ======  ===========  =============================================

Bits of a register that the table leaves out read 0 and ignore writes.

The CTRL bits are given below. A command that does not apply when it
arrives has no effect, except where the table defers it.

=====  ========  ================================================================
Bit    Command   Effect in the core
=====  ========  ================================================================
0      ARM       Copies CONFIG and both thresholds into the core and arms. Ignored
                 while armed. Deferred while a clear runs, a repeated clear
                 included, and cancelled by a DISARM or a fabric reset while
                 deferred.
1      DISARM    Disarms after the last beat of the symbol in progress, or at
                 once between symbols, so a symbol whose first beat still waits
                 for gains is discarded.
2      CLEAR     Writes zero to every grid word. Deferred while armed, until the
                 disarm completes. A CLEAR during a clear runs once more after it.
3      SWAP      Makes the idle set active at the first beat of the next DMRS
                 symbol once the idle set is loaded, or at once while the block
                 is disarmed or draining, or while arming and an observation
                 first beat would be discarded (section 7.1). The set that was
                 active then counts as not loaded.
=====  ========  ================================================================

The configuration written to CONFIG and the thresholds takes effect at the
next ARM. The core keeps the copy that it took at ARM until it is disarmed,
through a fabric reset too.

6.3 Status and events
---------------------

STATUS shows core state through a synchronizer for each bit, so two bits read
together can be from cycles a few ``clk`` periods apart. STATUS reads 0 while
the core is in reset.

=====  ===============  =================================================
Bit    Name             Meaning
=====  ===============  =================================================
0      ARMED            Armed, arming, draining, or an ARM deferred
1      ACTIVE_SET       The weight set that the lanes read
2      IDLE_LOADED      The idle set holds a complete load
3      SWAP_PENDING     A swap is requested and has not taken effect
4      CLEAR_BUSY       A clear is requested or running
5      COMMAND_BUSY     A CTRL command is still crossing into the core
=====  ===============  =================================================

EVENTS bits are set by core events and cleared by writing 1. An event that
arrives in the same cycle as the write that clears it stays set. Each event
crosses through an acknowledged handshake, and events that occur while a
handshake is in progress are collected and sent with the next one, so that no
event is lost however close two are.

=====  ===============  =================================================
Bit    Name             Set when
=====  ===============  =================================================
0      ALIGN_ERROR      A pairing or framing check failed (section 7)
1      SATURATED        A part of an RB sum reached 2^32 - 1
2      RB_INVALID       An RB got an invalid gain on a DMRS symbol
3      LOAD_ERROR       A weight load ended on a wrong beat
4      DISARMED         A disarm completed
5      CLEAR_DONE       A clear completed
6      SWAP_DONE        A swap took effect
=====  ===============  =================================================

``irq`` is high while any bit of EVENTS AND IRQ_ENABLE is 1. It is a
registered output and follows the registers in the same cycle. Events that are
still on their way when either domain enters reset are lost.

6.4 Grid window
---------------

The grid window (0x8000 to 0xBFFF, read only) gives every word of the eight
grid memories. The address is formed as follows.

==================  ========================================================
Address bits        Meaning
==================  ========================================================
``haddr[15:14]``    ``2'b10``
``haddr[13]``       0 for the estimate grid, 1 for the sum grid
``haddr[12:11]``    Layer
``haddr[10:3]``     RB
``haddr[2]``        0 for bits [31:0] of the word, 1 for bits [63:32]
==================  ========================================================

A read of bits [31:0] fetches the whole 64-bit word from the core, with wait
states until it arrives, and keeps bits [63:32] in a holding register. A fetch
takes 5 wait states while the addressed macro is free, at most 7 while the
datapath holds it for one read-modify-write, and at most 126 while a clear
runs, because it then waits for the rest of the clear's 256 core cycles. A
read of bits [63:32] that directly follows the read of bits [31:0] of the same
word, with no other grid read between, returns the held half with no wait
state, so that both halves come from the same update. Any other read of bits
[63:32] fetches the word anew. Register accesses between the two halves do not
disturb the holding register. A grid read that ends in ERROR, and a fabric
reset, empty it. ``haddr[1:0]`` is ignored in the grid window.

The slave takes the core to be in reset from the second ``hclk`` edge after
``rst_n`` falls to the fourth ``hclk`` edge after ``rst_n`` rises (section 9).
A fabric reset clears this view, which follows ``rst_n`` again two ``hclk``
edges after the fabric reset ends.
A read of the held half is answered from the holding register, also in that
window. Any other grid read whose address phase falls in it takes one wait
state and then the ERROR response, and a grid read that is still waiting at
the window's start gets the ERROR response from the next edge on.

The words are laid out as follows.

=========  ===========  =================================================
Grid       Bits         Field
=========  ===========  =================================================
estimate   [15:0]       Gain I, 2.13 format
estimate   [31:16]      Gain Q, 2.13 format
estimate   [43:32]      Normalized correlation I, bits [15:4]
estimate   [55:44]      Normalized correlation Q, bits [15:4]
estimate   [59:56]      Normalization shift
estimate   [62:60]      Zero
estimate   [63]         Invalid flag
sum        [31:0]       Error energy
sum        [63:32]      Reference energy
=========  ===========  =================================================

An invalid RB has bit 63 set and every other bit 0. Software forms the EVM of
an RB and layer as the square root of error energy over reference energy.

6.5 Layer disable
-----------------

LAYER_DISABLE (CONFIG bits [7:4]) takes layers out of the results while the
block is armed. Setting bit 4 + L disables layer L. The field shares byte
lane 0 with YSHIFT, so a write of that lane sets both, and CONFIG reads
0x000000FF after a write of all ones. ARM copies the field into the core
together with YSHIFT and the thresholds, through the same held words and
handshake, and the core keeps its copy until it has disarmed. A CONFIG write
while armed therefore takes effect at the next ARM.

While armed, the estimate and sum words of a disabled layer get no write and
keep their values, and host reads return those values. The layer raises
neither RB_INVALID nor SATURATED. This includes a layer whose reference is all
zero, which would otherwise make every RB invalid. Everything else stays as
with the layer enabled, cycle for cycle:

* ``obs_tready`` and ``ref_tready``;
* pairing and the alignment check;
* the divider's schedule, which still covers every layer;
* the end of a drain and of a disarm;
* the words and latencies of the other layers;
* host grid reads and their wait states.

Events of the enabled layers are raised in the same core cycles as with every
layer enabled. They can reach EVENTS earlier, because the event handshake of section 6.3 is no
longer taken by the disabled layers' events. With all four layers disabled
the block still pairs, processes and drains symbols as usual, writes no
estimate or sum word, and raises neither RB_INVALID nor SATURATED. ALIGN_ERROR
and the other events are not affected. CLEAR ignores the field and writes zero
to every word of every layer.

A fabric reset alone returns the field to 0 and acts as a DISARM
(section 7.3). The core keeps its copy until that disarm completes, so layers
that were disabled at ARM stay unwritten through the drain, and the next ARM
takes the reset value 0 unless CONFIG is written first. A core reset alone
disarms at once (section 9), and the next ARM takes the field as CONFIG holds
it.

In release 1.1, CONFIG bits [7:4] read 0 and ignore writes. Software of
release 1.1 writes YSHIFT alone, with bits [7:4] at 0, and so keeps every
layer enabled. With LAYER_DISABLE at 0, as after a fabric reset, the block
behaves exactly as release 1.1, and the only difference that such software
can see is that bits [7:4] read back as written. A core reset alone leaves
CONFIG as it is.

7 Symbol control
================

7.1 Arming and pairing
----------------------

After ARM the reference side discards beats up to the next reference first
beat and stores the symbol from there. The observation side discards beats up
to the next observation first beat, which is handled as the following tables
give. The first symbol that is processed is paired with its own reference
symbol, and the subcarriers of both streams are then paired in order.

The block counts the distance d in observation beats from the next
observation beat to the reference beat at the buffer head, or to the next
reference beat while the buffer is empty. The count runs in every state,
also while beats are discarded, and every pair without error sets it to
zero. It is known from such a pair, or from a reset of both domains
together, until the observation source leaves a gap, that is until the port
slice runs empty while the block is ready for a beat, which a source that is
behind its schedule never does. A core reset alone keeps d and whether it is
known, and adds the reference beats that it drops. While d is known, the
observation first beat is handled as given below.

=====================================================  ==============================================
Reference side at the observation first beat           Observation symbol
=====================================================  ==============================================
A reference first beat is at the buffer head, or none  Discarded, and the next observation first
is stored and the reference stream is between          beat is handled by these tables
symbols, and d is above 23
A reference first beat is at the buffer head, and d    Paired with the stored reference symbol
is from -168 to 23
A reference first beat is at the buffer head, and d    Paired with the next reference first beat. The
is below -168                                          stored reference beats are discarded
No reference first beat stored, the reference stream   Paired with the next reference first beat
is between symbols, and d is at most 23
No reference first beat stored, and the reference      Discarded, and the next observation first
stream is inside a symbol whose first beat was         beat is handled by these tables
discarded
=====================================================  ==============================================

While d is not known, the count n of observation beats discarded since the
reference first beat reached the buffer head decides instead, as given below.

=====================================================  ==============================================
Reference side at the observation first beat           Observation symbol
=====================================================  ==============================================
A reference first beat is at the buffer head, and n    Paired with the stored reference symbol
is below 168
A reference first beat is at the buffer head, and n    Paired with the next reference first beat. The
is 168 or more                                         stored reference beats are discarded
No reference first beat stored, and the reference      Paired with the next reference first beat
stream is between symbols
No reference first beat stored, and the reference      Discarded, and the next observation first
stream is inside a symbol whose first beat was         beat is handled by these tables
discarded
=====================================================  ==============================================

After a reset of both domains together d is zero. After any core reset the
reference stream counts as inside a symbol until its first last beat. An
observation symbol that is
paired with the next reference first beat is processed at once, and its
antenna 15 of subcarrier 0 waits for that beat (section 3).

Both rules pair each symbol with its own reference at every offset that
section 4 allows, from a reference 10 subcarriers ahead (buffer and slice
full) to one that follows by 14 observation beats. The distance also covers
an observation source that fell behind its schedule in the first beat's wait
for gains (section 3), by up to 32,767 observation beats, and the lead limit
of section 4 keeps the reference from catching up with its own schedule
meanwhile. This holds across a core reset alone, which drops up to 4
observation beats that d does not count.

A reset of both domains sets d to zero while the reference leads by what
the lead limit then allowed: at most 160 observation beats in a run, and 96
otherwise. From then to the next pair without error the reference gains at
most 16 beats on that lead, and each further reset of both domains in that
time adds at most 16 more. The window holds the own first beat while the
lead stays within 160 beats: after a reset in a run, and after up to five
resets in a row outside one. At power-up the sources must lie within the
offsets that a run allows. The specification, section 7.1, derives both
windows.

Sums are added only from the first DMRS symbol after arming: a data symbol
that comes before it is processed but adds nothing.

7.2 Alignment check
-------------------

Each observation subcarrier is paired with the reference beat at the head of
the buffer. The pair must agree on the first-beat flag, the last-beat flag,
and, on a first beat, the DMRS flag. On a mismatch or a framing error the
block sets ALIGN_ERROR and discards the subcarriers in flight. The faulty
symbol's reference starts at the reference beat at the buffer head, which is
the beat of the failed pair, or the next beat to arrive when the buffer is
empty. The reference side discards from there up to and including the next
beat with a last flag, or up to the next first beat after the first discarded
beat if that comes earlier, keeping the beats of later symbols that are
already in the buffer. Where the pair failed because its reference beat
carried a last flag and the observation subcarrier did not, that flag does
not end the discard, which then runs on to the next beat with a last flag.
The observation side discards beats up to the next observation first beat.
These are then paired, whichever arrives first, and the observation symbol
is processed at once. A reference symbol that lacks its first flag, or
carries a stray first or last flag, therefore fails its own pair and is
discarded on its own. Sums are added again only from the next DMRS symbol.
A single fault therefore never slips the pairing by a whole symbol.

Two faults in neighbouring symbols slip it in one combination: an
observation symbol that fails against its reference symbol's last beat,
because it is longer than its reference or lacks its own last flag,
followed by a reference symbol without its first flag. The discard then runs
through that reference symbol too, and each later observation symbol meets
the reference symbol after its own until the next ARM. A stray last flag in
a reference symbol followed by a reference symbol without its first flag
costs both symbols and no more.

7.3 Disarming
-------------

DISARM takes effect after the last beat of the observation symbol in progress,
or at once between symbols, also while a first beat waits for gains (section
3). The pipeline then drains, the last RB's sums are written, the reference
buffer is flushed, and DISARMED is set. A DISARM while the block is still
waiting for its first beats takes effect as soon as the back end is idle,
which is within a few cycles. A fabric reset alone acts as a DISARM.

7.4 Weight sets
---------------

The lanes read the active set. SWAP is pending until the idle set is loaded
when a DMRS symbol's first beat enters the input register, and the new set is
then used from that symbol's first beat, so gains are always estimated with
the weights that they equalize. A load that completes while that first beat
waits for gains swaps at that symbol. A load that starts while a swap is
pending and the idle set is not yet loaded is allowed, and the swap waits for
it to complete.

8 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
below.

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
Grid read and a read-modify-write of the same RB       The read returns the word before or after the
                                                       update, never a mix
Two halves of a 64-bit grid word                       As section 6.4: both halves from one fetch
Swap request and a weight load                         The load completes first, then the swap waits
                                                       for the next DMRS symbol. Once loaded and
                                                       pending, further weight beats wait
ARM and a symbol start in the same cycle               The order is free: the symbol is either the
                                                       first one processed or skipped
ARM and a reference first beat in the same cycle       That beat is not stored, and its observation
                                                       symbol is discarded (section 7.1)
CLEAR and a grid read                                  The order is free: the read returns the old
                                                       word or zero
CLEAR while armed                                      Deferred until the disarm completes
ARM while a clear runs                                 Deferred until the clear completes
DISARM and a deferred ARM                              The ARM is cancelled and no DISARMED is raised
A weight load's last beat taken less than 4 cycles     The order is free: that symbol uses the old set
before a DMRS first beat enters the input register,    or the new one
with a swap pending
SWAP while arming, and the arming rule changing        The order is free: the swap takes effect at once
between discarding and taking an observation first     or at the next DMRS symbol
beat (section 7.1)
CONFIG write while an ARM is crossing or deferred      The ARM takes CONFIG as it stood when the ARM's
                                                       CTRL write completed. The later write takes
                                                       effect at the next ARM
Event and the EVENTS write that clears it              The event stays set
A stream beat in the first cycle after reset ends      Accepted and handled as any beat: discarded,
                                                       since the block is disarmed
An AHB transfer in the first cycle after reset ends    Handled as any transfer
=====================================================  ===============================================

9 Resets
========

Each reset is asserted asynchronously and released on the second edge of its
own clock after the pin rises. Each is also carried into the other clock
domain, and both halves of every crossing are held in reset while either
domain is in reset. Logic that samples the other domain's reset without
being reset by it sees it through a further two-stage synchronizer of its
own clock: the core's disarm on a fabric reset, and the slave's ERROR
response for grid reads while the core is in reset. The outcome of a reset of
one domain alone is given below.

=========================  ==================================================================
Reset                      Outcome
=========================  ==================================================================
``rst_n`` alone            The core disarms at once and loses its configuration copy,
                           weight set state, a deferred ARM or CLEAR, and any symbol
                           in flight. Grid and weight memories keep their contents,
                           and the reference distance (section 7.1) keeps its count,
                           to which the reference beats dropped are added.
                           A grid read in progress ends with an ERROR response.
                           Stream ports hold ready low
``hresetn`` alone          Registers return to their reset values and ``irq`` falls.
                           The core disarms at the end of the current symbol and keeps
                           the stored sums, its weight sets, a pending swap and the
                           configuration copy that it took at ARM until it has
                           disarmed
Both                       Both of the above, and the reference distance is set to
                           zero. The lead limit (section 4) has kept the reference
                           within 160 observation beats of the observation, and
                           until the next pair without error it lets the reference
                           gain at most 16 beats on that lead (section 7.1)
=========================  ==================================================================

A command whose handshake a reset of either domain cuts has either reached
the core before the reset, and then takes effect, or is lost. An ARM that
took effect is ended by the disarm that a fabric reset alone causes, or at
once by a core reset, so the block ends up disarmed in either case. The
DISARMED event of a disarm caused by a fabric reset is set if the disarm
completes after the fabric reset has ended, and is lost with the other
events on their way otherwise (section 6.3).

The minimum length of a reset pulse is 20 ns for either reset. Assertion
reaches every synchronizer at once, and the reset then holds each domain for
at least the two edges of its synchronizer after the pin rises. 20 ns gives
the logic behind each synchronizer two edges of its clock inside the pulse at
the functional periods, so every handshake register sees its reset while
both clocks run.
