..  ---------------------------------------------------------------------------
..  design_review.rst
..  Faults found in the plan and their fixes
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM design review
=====================================

1 Scope
=======

The plan was read against the customer requirements in three independent
passes, on ordinary operation, on limits, errors and mode changes, and on
budgets.
A second reading worked further concrete cases through the plan (R16 to
R19). Each of these faults was shown with a failing case, and the plan and
the Mottramite-EVM specification were fixed before the RTL was written. The
testbench later found one fault in the RTL (R20), and the first clock tree
one in the clock structure (R21). The SRAM clock schedule of release 1.1
(specification, sections 10.4 and 10.5) was read in the same way by one
reader who had only the requirements and those two sections (R24 to R29),
and again, with the tap buffer of the column wires, by a new reader
(R30 to R34).
The layer disable of release 1.2, an ECO on release 1.1, was read in the
same way, first as a plan (R35 to R39) and then by a new reader who had only
the requirements, the specification and the ECO's plan (R40 to R48).
Release 1.3, which takes the layer disable into the RTL and recovers the
hold buffers of the scan paths, was read by one new reader who had the
requirements and its plan (R49 to R55). Release 1.4 mends three faults found
in release 1.3's RTL (R56 to R58) and two found in its own earlier RTL (R59
and R60). The RTL after release 1.4 mends two faults found in it (R61 and
R62).
The last column names the
testbench run (by its plusargs) or the flow run that covers the fault. Each
testbench run named for R1 to R34 passed on the final RTL of release 1.1
(``53bc042``) in the sign-off runs of runs 23 and 30, on the RTL and on both
netlists. Those named for R35 to R48 ran on the patched RTL and the ECO's
netlists in the sign-off run of the ECO, whose record is in ``runs/eco1.rst``.
Those named for R56 to R58 passed on the RTL of ``a14aa9d`` and on both
netlists of run 53 in its sign-off (``runs/release14.rst``).
Those named for R61 and R62 passed on the RTL of ``a9ce37a`` and on both
netlists of run 61 in its sign-off (``runs/reset_distance.rst``), and those
named for R63 on the RTL of ``e9e4272`` and on both netlists of run 66 in
its sign-off (``runs/reset_lead.rst``).

2 Findings
==========

The following table lists every fault found, with its severity, the fix and
the covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A set of 1,024 weight beats sent while disarmed was discarded, since
       every clock gate was closed, and the lanes then used power-up weights.
     - Serious
     - The loader runs whatever the arm state, on its own clock gate, and a
       set counts as loaded only after all 1,024 beats are written.
     - ``test=weights``, ``test=workload``
   * - R2
     - A grid read after disarming went into a gated grid store, no
       acknowledge returned, and ``ahb_hreadyout`` stayed low.
     - Serious
     - The grid store and the crossing receivers have clock enables of their
       own, and ``ce_in`` rises only for an access.
     - ``test=host``
   * - R3
     - A fabric reset alone returned the request toggles to 0 while the core
       kept 1, so the core saw false commands. A core reset alone with a read
       pending completed the read with the holding register's reset value.
     - Serious
     - Each reset is carried into the other domain, both halves of every
       handshake are reset while either domain is, and a core reset ends a
       pending read with ERROR.
     - ``test=core_reset``, ``test=host_reset``
   * - R4
     - Arming inside the 64-cycle reference lead discarded reference beats
       of subcarriers 0 to 3, so subcarrier k was paired with reference k+4.
     - Serious
     - The reference side stores from its next first beat, each observation
       first beat is paired by the reference stream's position (R56), and
       every pairing checks the framing flags.
     - ``test=arming``
   * - R5
     - Gates closing one or two cycles after the last beat cut off layer 3,
       which reaches its sum at edge 12, and the read-modify-write after it.
     - Serious
     - Disarm takes effect after the pipeline drains and the last RB's sums
       are written, and the reference buffer is then flushed.
     - ``test=arming``
   * - R6
     - A set loaded during symbol 4 swapped in at symbol 6, so data symbols
       were equalized with gains estimated under the old set.
     - Serious
     - A swap takes effect only at a DMRS symbol start, and sums are added
       only from the first DMRS symbol after arming.
     - ``test=weights``
   * - R7
     - The weight address of antenna 0 is issued before the first beat's
       flags are seen, so a swap at that symbol read antenna 0 from the old
       set and biased the gain of RB 0.
     - Serious
     - While a swap is ready the first read of a symbol reads both sets and
       the read-data station keeps the one that the flags select. The banks
       are read from the arm request on.
     - ``test=weights``
   * - R8
     - With ``ref_tvalid`` low for 40 cycles, reference beat k was missing
       when the error unit needed it, and the pipeline cannot stall.
     - Serious
     - The last antenna sample of subcarrier k waits for reference beat k.
       The buffer holds 8 beats, and a full buffer holds ``ref_tready`` low.
     - ``test=gaps``
   * - R9
     - 24 macros at 5 mW draw 171 mA per rail in about 24,000 um2 of macro
       rows, twice the block average, against a 21 mV limit, with no strap
       plan for that band.
     - Serious
     - The strap pitch over the macro rows is set for that band, and the IR
       report gives the worst macro.
     - Sign-off ``ir`` of run 23
   * - R10
     - A 1-RB DMRS symbol followed by a data symbol needed its gains 13
       cycles after the sums were complete, while the shared divider needs
       over 100 cycles for four layers.
     - Minor
     - The first beat of a symbol that follows a DMRS symbol waits until
       every gain of that symbol is written.
     - ``test=small``
   * - R11
     - A radix-2 divider over the raw 66-bit numerator needed 528 cycles for
       four complex gains, against 192 cycles per RB.
     - Minor
     - The correlation is normalized to 16 bits, and each real quotient
       takes at most 24 cycles.
     - ``test=small``
   * - R12
     - A layer with x = 0 throughout an RB gave 0/0, the largest gain, and
       saturated sums that looked like a bad RB.
     - Minor
     - Below a threshold the RB gets gain 0 and the invalid flag, its sums
       are not updated, and RB_INVALID is set.
     - ``test=small``, ``test=workload``
   * - R13
     - A read-modify-write of the same RB between the two 32-bit reads of a
       sum word mixed two symbols.
     - Minor
     - The read of bits [31:0] captures the whole word, and the read of bits
       [63:32] that follows returns the held half.
     - ``test=small``
   * - R14
     - With two lanes, layer 3 reaches its sum at edge 13, so only one
       station is in reserve.
     - Minor
     - Stated in the pipeline table. The chosen lane count is 4.
     - Latency measurement in netlist simulation of run 23's final netlist
   * - R15
     - The middle of the south edge fell on lane 2's south macro, and the
       back end's south edge is mostly sum macros.
     - Minor
     - ``clk`` enters at the centre of lane 2's south pin channel, and the
       AHB pins run on vertical layers over the sum macros.
     - Floorplan check in CI, and run 23
   * - R16
     - A loaded idle set with a swap pending was overwritten by a new load
       before the next DMRS symbol, so a mixture of two sets became active.
     - Serious
     - The loaded state clears at a load's first beat. Once a swap is
       pending and its set is loaded, ``wgt_tready`` stays low until the
       swap, and only in that state does the first read read both sets.
     - ``test=weights``
   * - R17
     - Two status events one ``clk`` cycle apart toggled a bare level twice
       between two ``hclk`` edges, so neither was seen.
     - Serious
     - Events cross through an acknowledged handshake, and events that occur
       during a handshake are collected and sent with the next one.
     - ``test=small``
   * - R18
     - After a core reset alone the core lost the configuration while the
       registers still showed it, and nothing sent it again.
     - Serious
     - The whole configuration travels with every ARM, and the core keeps
       its copy until it has disarmed, through a fabric reset too.
     - ``test=core_reset``
   * - R19
     - After an observation symbol ended one subcarrier early, a recovery
       that dropped reference beats up to the next first beat paired every
       later symbol with the previous symbol's reference.
     - Serious
     - An alignment error restarts the pairing by the reference stream's
       position (R56, R57), and every pairing checks the first and last
       flags.
     - ``test=small``, ``test=arming``
   * - R20
     - A grid read whose address phase fell in the last ``hclk`` cycle of a
       core reset sent no request, since the handshake was still held, and
       the slave stopped looking at the core reset once it fell, so
       ``ahb_hreadyout`` stayed low. Found by the testbench on the RTL.
     - Serious
     - The slave remembers a fetch taken while the core was in reset and
       answers it with ERROR.
     - ``test=core_reset``
   * - R21
     - Each read-data station gate stood behind its lane gate. After the
       first clock tree the lane gates were clocked at 240 ps at SS and the
       registers at 470 to 555 ps, so every gate enable lost about 260 ps,
       and setup missed by 65.1 ps. Found by the flow.
     - Minor
     - Every clock gate takes ``clk`` itself, and a station gate combines
       the lane enable with its own enable.
     - Runs 9 and 13 of the run table, and sign-off ``slack`` (gating
       checks) of run 23
   * - R22
     - ``wgt_tvalid`` enabled all 128 beat registers of the weight loader
       from the port, and the observation flags decided the weight address
       in their arrival cycle, so a 518 ps or 376 ps input budget carried a
       fan-out or a wire of up to 242 um, and setup missed by 33.3 ps at SS.
       Found by sign-off in run 13.
     - Serious
     - The observation and reference streams pass a two-entry register
       slice at their pins, and the weight loader registers each taken beat
       before it is used. The slice costs the observation path one cycle
       (13 of 14). A slice on the weight stream would take two beats after
       a swap stops the stream, which the interface forbids.
     - ``test=weights``, ``test=gaps``, ``test=workload``; latency
       measurement; port paths of run 23
   * - R23
     - The SRAM clock pins hung on free-running register leaves up to
       172 um away, so those leaves had 117 ps of clock slew at TT and their
       port registers arrived 84 ps late, and an SRAM was clocked 150 ps
       after its write registers at FF, which left 158 hold misses after
       detailed routing. Found by the flow in runs 12 and 13.
     - Serious
     - Each column's SRAMs of one clock share a column buffer fed from a
       trunk net of that clock, and the tree's leaves are bounded after the
       tree builder.
     - Clock figures before routing (``make cts-clocks``) and sign-off
       ``clocks`` of run 23
   * - R24
     - The clock-pin slew is held to 50 ps at TT before routing, but run
       23's tree had 55.1 ps at SS against 39.4 at TT, so a tree of 43 to
       50 ps at TT would reach 60 to 70 ps at SS.
     - None
     - No change. Sign-off judges the clock-pin slew at TT only
       (``signoff help timing``: clock-pin slew at typical), and the SS
       figure is given for reference.
     - Sign-off ``clocks`` of run 30
   * - R25
     - The grid store's gate takes its clock about 150 ps earlier than in
       run 23, and its enable comes from registers near the register mean,
       so its gating setup check at SS loses that much, and no check of the
       clock plan bounded it.
     - Minor
     - The enable path had 284 ps of slack in run 23 on placement
       parasitics. Its slack in the new tree is given in the run record, and
       sign-off times the gating check.
     - Sign-off ``slack`` (gating checks) of run 30
   * - R26
     - If the grid store's gate passed only the edge of an access, a read
       while disarmed would return stale data, and a write would land at the
       next opening with other write data.
     - None
     - No change. The gate's enable holds the access's request, its
       pending state and the cycle that returns the data
       (``host_pending_q``, ``host_done_q``, ``clearing_q``,
       ``clear_done_q``), and the clock plan does not change it. The
       specification's wording was made exact.
     - ``test=host`` on the RTL and both netlists of run 30
   * - R27
     - The FF window's upper bound of +40 ps is taken from the register
       mean, while its reasoning is about the registers that write the
       column, which can arrive 28 ps before the mean at FF.
     - Minor
     - The bound stays a cap on the column, and the text says so. Hold into
       each macro pin is judged against its own writer by sign-off at FF.
     - Sign-off ``slack`` (hold at FF) of run 30
   * - R28
     - The window bounds took run 23's slacks from the routed database but
       its arrivals from placement, and the earliest arrival of a column,
       so lane 1's lower bound was 8 ps too low and a late macro of a column
       could carry the worst path.
     - Minor
     - The bounds take routed arrivals, and the lower bound takes the
       column's latest arrival. The targets moved up with them.
     - SRAM windows in ``make cts-clocks`` of run 30
   * - R29
     - The text gave the grid branch as 76 ps late at SS, while the routed
       table of run 23 has no register more than 72.2 ps after the mean.
     - Minor
     - The 76 ps figure is from placement parasitics, and the text says so.
       The delay chain at the gate is sized by measurement in the flow, not
       from that figure.
     - Clock-tree log of run 30
   * - R30
     - Both grid columns hang behind one gate. Advancing the gate by about
       150 ps puts the grid estimate column at -7 ps but the grid sum column
       at -15.4 ps, 12.4 ps below its bound, and no single shift puts both
       on target.
     - Major
     - None needed. Each column has its own tap, measured against its own
       target, and the grid sum column takes a later net of the gate's
       delay chain. Run 29 placed it at +15.1 to +16.2 ps.
     - SRAM windows in ``make cts-clocks`` of runs 29 and 30
   * - R31
     - The clock slew budget is checked at TT, while the routed tree of run
       23 had 55.1 ps at SS, so a tree at the TT bound could exceed 60 ps at
       SS.
     - None
     - No change, as for R24. The 60 ps clock-pin limit is sign-off's at
       typical, and slew at SS is held by the Liberty limits in sign-off's
       electrical check.
     - ``clocks`` and ``electrical`` in the sign-off run of run 30
   * - R32
     - The surplus delay-buffer rule counts only registers, so removing a
       buffer above a column tap would move that column 14 to 19 ps early.
     - Minor
     - None needed. The buffers are removed before any column is tapped, so
       no tap can hang below a removed buffer.
     - Clock-tree log of run 30
   * - R33
     - The upper bound adds the read-data slack to the column's latest
       arrival, while the worst read path may start at its earliest macro.
       Lane 1's bound of +126 ps leaves 41.6 ps, not 50 ps.
     - Minor
     - The upper bound now takes the earliest arrival (lane 1 +117 ps), and
       the read-data paths are timed on the built design in sign-off.
     - SRAM windows in ``make cts-clocks``, setup in the sign-off run of
       run 30
   * - R34
     - The FF lower bound of -150 ps assumed a reader at the mean. A reader
       50.1 ps after the mean misses hold by 14.1 ps before its data path.
     - Minor
     - The FF lower bound is now -100 ps, which leaves that reader 35.9 ps.
     - SRAM windows in ``make cts-clocks`` of run 30
   * - R35
     - An active-high enable in CONFIG with reset 0xF turned every layer off
       for software that writes YSHIFT alone, and no sum of the workload
       matched.
     - Serious
     - The field is LAYER_DISABLE, reset 0, so a write of YSHIFT alone keeps
       every layer on. The one changed expectation of the release testbench
       is the CONFIG width read (0xFF).
     - Every release test and ``test=layers`` on the patched RTL and both
       ECO netlists
   * - R36
     - An armed copy hung on the divider's gated clock, closed while
       disarmed, got no edge when ARM was accepted and kept its reset value.
     - Serious
     - Each new register is clocked as the patched netlist clocks it, from a
       leaf net of its sibling register's clock.
     - ``equiv`` and ``test=layers`` on the ECO netlist
   * - R37
     - The ECO rounds could not legalize on a filled database without moving
       release cells, and timing repair may remove release buffers.
     - Serious
     - Filler out before the edit and back after the repair, release cells
       ``dont_touch`` and locked, no buffer removal.
     - ``frozen`` and the goals cells_moved, cells_removed and cells_added
   * - R38
     - A write strobe gated at its own register moved ``obs_tready`` and the
       end of a disarm by a cycle, because busy and drain read it.
     - Minor
     - The released strobes stay ungated and keep feeding busy, drain, chip
       enable and address; gated copies drive only the write enables.
     - ``test=layers`` (handshakes compared with layers on and off)
   * - R39
     - A chain insertion after a synchronizer's first stage failed the
       crossing check.
     - Minor
     - Each new register follows its sibling, which is never a
       synchronizer's first stage, and the edit stops if it would.
     - ``crossings`` and the scan shift of the ECO netlist
   * - R40
     - A gate at the grid's merged write enable, qualified by the armed
       copy, also stopped CLEAR's writes to a disabled layer, and CLEAR_DONE
       rose over the old capture's words.
     - Serious
     - Only the divider's estimate write and the error unit's sum write are
       gated, ahead of the grid. The grid's enable is CLEAR's write or a
       gated write, so CLEAR and host reads pass unchanged.
     - ``test=layers`` (CLEAR after a capture with a disabled layer, and an
       ARM deferred behind CLEAR)
   * - R41
     - The plan counted 16 new registers, but the ungated strobes that busy
       and drain read need a gated copy beside each of them, 9 more.
     - Serious
     - The specification lists all 25 new registers with their module,
       clock, reset and synthesized name (four estimate and four sum write
       enables, and the saturation enable, besides the 16).
     - ``equiv`` on the ECO netlist, and the edit's name check against
       synthesis of the patched RTL
   * - R42
     - A cycle-for-cycle comparison with every layer enabled cannot show a
       handshake that a disabled layer moves.
     - Serious
     - One stimulus runs with LAYER_DISABLE at 0, 8, 1, E and F, and the
       stream handshakes, the cycle of each enabled layer's writes, DISARMED
       and the interrupt are compared with the run at 0.
     - ``test=layers``
   * - R43
     - The reset and load rules of the new registers were not given, and
       "after every reset" was false for a core reset alone, after which the
       next ARM takes CONFIG as the fabric kept it.
     - Minor
     - The specification gives each register's reset and load condition,
       and the interface says that a core reset alone leaves CONFIG.
     - ``test=layers`` (fabric reset alone and core reset alone while armed,
       both resets together while armed, a fabric reset in each ``hclk``
       cycle and a core reset in each ``clk`` cycle of the ARM handshake,
       CONFIG written inside the ARM crossing and while armed)
   * - R44
     - New cells in the pin channels can make the router reroute release
       nets, including SRAM input nets whose hold is tight at FF, while
       release cells may not be repaired.
     - Minor
     - The edit removes only the wires of changed nets and of the nets of
       the release cells that abut a new cell. The new registers take a leaf
       of their sibling's own clock net, and no clock net is rerouted.
     - Hold at FF and the SRAM windows at SS and FF on the ECO database
       (sign-off and ``make eco1-clock-tree``), nets_rerouted in ``frozen``
   * - R45
     - A register put at a chain's end becomes a port register outside the
       clock spread that the chain ends are held to.
     - Minor
     - Each new register goes directly after its sibling, which is never
       the last register of a chain.
     - Scan shift of the ECO netlist through all nine chains
   * - R46
     - The filler exception was ambiguous, and removing tap cells or
       counting refill as added cells would break the frozen goals.
     - Minor
     - Only the kit's FILLER masters are removed and excepted, by name
       pattern, and tap cells stay.
     - ``frozen`` with its goals
   * - R47
     - The new hold word's crossing had no constraint, and "setup slack"
       at a gate point had no threshold.
     - Minor
     - The clock-pair maximum delay of the release constraints covers the
       new hold word by clock, with no change. Every gate point had at least
       67 ps at SS in release 1.1's final database.
     - ``crossings`` and timing at SS of the ECO, gate-point slack in
       ``make eco1-gate-slack``
   * - R48
     - The interface text of the field was not given, so verification could
       not be written from it.
     - Minor
     - The interface now gives the field, its outcomes against CLEAR and a
       CONFIG write in the crossing, and the narrower events.
     - ``test=layers``
   * - R49
     - In release 1.1's final database 4,168 of the 7,015 hold buffers
       stand on SI pins (71% of the scan flip-flops), and each toggles with
       its flip-flop in functional mode.
     - Serious
     - Release 1.3 is a full rebuild. The chains are reordered by leaf once
       the tree exists, and SI endpoints get a hold margin of their own,
       from the fixes that the study of the SI endpoints supports. The bar
       is 1,042 SI hold buffers in the final database.
     - ``make si-hold-study``, ``make hold-buffers`` by class and stage,
       runs 40 and 44
   * - R50
     - The locked testbench read the layer vectors from the ECO's build
       folder, so on a clean checkout without the ECO ``design`` failed on
       five missing files and ``test=layers`` stopped at beat 0.
     - Serious
     - The testbench reads them from ``tests/cases/`` and ``design.json``
       lists them there.
     - ``lock``, ``design`` and ``bench`` in CI at the roll-in and in the
       sign-off run of run 44
   * - R51
     - Retiring the ECO's folder dropped checks that the base still needs:
       the qualified crossing of ``u_cdc.layer_disable_hold_q``, the mutant
       proofs on the patched RTL and the abstract comparison.
     - Serious
     - The crossing entry, the mutant proofs and the comparison against a
       pin table of release 1.2's abstract move into the base, and the
       ECO's make rules and CI steps leave it.
     - ``crossings`` in sign-off, ``make lef-match``, ``make mutant-proof``,
       run 44
   * - R52
     - An SI class at global route cannot lower the SI margin, because the
       class margins are extra hold uncertainty on the capturing clock pin,
       which a flip-flop's D and SI share.
     - Serious
     - The SI margin is applied in a repair pass that reaches SI endpoints
       alone.
     - ``make hold-buffers`` by class, run 44
   * - R53
     - The tree stage inserts SI hold buffers before global route (at
       least 1,102 in release 1.1), above the bar, and a repair never
       removes a buffer.
     - Serious
     - The reorder and the SI margin come before the tree stage's hold
       repair, and the study splits SI buffers by the stage that inserted
       them.
     - ``make si-hold-study``, ``make hold-buffers`` by stage, run 44
   * - R54
     - A delay-cell candidate used the library's ``HB*xp67`` cells, which
       the flow's don't-use list bars for pin access.
     - Minor
     - The candidate is dropped, and the repair keeps to the allowed cells.
     - The don't-use list of the flow's settings
   * - R55
     - A routed check of the SRAM windows fails on the unchanged tree
       (up to 5.9 ps below lane 0's lower bound), because the windows
       already keep 50 ps for routing.
     - Minor
     - Routed arrivals are reported against the windows, and sign-off's
       setup and hold into the macros are the bar.
     - ``make sram-windows``, setup and hold in sign-off, run 44
   * - R56
     - ARM in effect, observation first beat of a DMRS symbol A at cycle 0
       and its reference first beat at cycle 1, within the 14 beats by which
       the reference may follow. A's observation was dropped while arming
       waited for a reference first beat, and B's observation was paired
       with A's reference without an error. With the same lag every restart
       slipped again.
     - Serious
     - Each observation first beat is paired by the reference stream's
       position: with a stored reference first beat unless 168 or more
       observation beats were discarded since it reached the head, with the
       next reference first beat when the stream is between symbols, and
       not at all when the reference symbol in progress lost its first
       beat. The buffer follows the stream's framing in every state.
     - ``test=arming``
   * - R57
     - At the nominal lead, a framing error on beat 183 of the third of seven
       one-RB symbols, after the second symbol's gain wait had let the
       reference fill the buffer. The flush discarded the fourth symbol's
       first beat, so the fourth observation symbol met the fifth
       reference symbol, and every later symbol slipped, with or without
       ALIGN_ERROR. R19's fix did not cover a reference that leads by more
       than the rest of the faulty symbol.
     - Serious
     - After an error the buffer pops the faulty symbol's remaining
       reference beats and keeps later symbols (R60 gives how that symbol
       is found). The next observation first beat pairs with what follows,
       whenever either arrives.
     - ``test=small``
   * - R58
     - ``hresetn`` falling within the setup and hold window of a ``clk``
       edge in RUN could leave ``disarm_request_q`` metastable and split the
       three bits of the state register, and ``rst_n`` falling during a
       grid fetch could put a metastable level on ``ahb_hresp``. Both
       registers sampled the other domain's asynchronously asserted reset
       without being reset by it.
     - Minor
     - That reset reaches such registers only through a two-stage
       ``evm_sync`` of the sampling clock. A fetch sends its request only
       while the slave's synchronized view shows the core out of reset.
     - ``test=core_reset``, ``test=host_reset``
   * - R59
     - Two-RB symbols at the nominal lead on schedules, D0 X1 X2 X3 D4. X1
       waited 186 cycles for D0's gains, DISARM took effect at X1's end and
       ARM was written at once. While disarmed the reference caught up with
       its schedule, so X3's observation first beat came 251 beats after
       X3's reference first beat reached the head. The 168-beat bound took
       it as stale and paired X3 with D4's reference, and every later
       symbol set ALIGN_ERROR. After a core reset in mid-slot the last
       observation symbol waited for a reference first beat that never
       came, and DISARM could not complete.
     - Serious
     - The buffer counts the distance from the observation input to its
       head in every state, zeroed by each good pair, and arming judges
       the first beat by it while it is known: from a good pair or a core
       reset until the observation source idles. The 168-beat count stays
       for sources on their schedules.
     - ``test=arming``, ``test=core_reset``
   * - R60
     - One-RB symbols, beat 0 of X2's reference without its first flag, or
       beat k (1 to 10) with one. The recovery chose the faulty symbol's
       reference by whether subcarrier 0 had paired and ended it at a first
       flag, so it discarded D3's reference in the first case and stopped at
       beat k in the second, and every later symbol slipped. A reference
       symbol without its first flag after an observation framing error was
       discarded whole.
     - Minor
     - The recovery starts at the failed pair's reference beat, which is at
       the head, and discards up to and including the next last beat, or up
       to a first beat other than the first one discarded.
     - ``test=small``
   * - R61
     - Two-RB symbols back to back at the nominal lead, D0 X1 D2 and so on.
       X1 waited for D0's gains, so the observation source ran about 186
       cycles behind its schedule. DISARM took effect at X1's end and
       ``rst_n`` was low for 20 ns while both sources went on. The reset
       set the distance to zero and known while the reference, kept to its
       schedule while disarmed, led by 253 beats. After ARM, X7's
       observation took its own stored reference first beat as behind and
       paired with D8's, and every later symbol set ALIGN_ERROR.
     - Serious
     - The distance and its known flag are reset only while both resets are
       asserted at once. A core reset alone holds them and adds the
       reference beats that it drops.
     - ``test=core_reset``
   * - R62
     - One-RB symbols with a last flag on beat 10 of X2's reference as well
       as on beat 11. The recovery ended at beat 10, D3's observation met
       beat 11, and from then on each observation symbol met the reference
       symbol before its own.
     - Minor
     - A last flag on the failed pair's reference beat, where the
       observation subcarrier had none, does not end the recovery, which
       runs on to the next last beat. An observation symbol that fails on
       its reference's last beat followed by a reference symbol without its
       first flag then slips, which interface section 7.2 states.
     - ``test=small``
   * - R63
     - The input of R61 with ``rst_n`` and ``hresetn`` low together for
       20 ns after DISARMED. The reset set the distance to zero while the
       reference, discarded at one beat a cycle while disarmed, had caught
       up with its schedule and led by about 260 beats. X7's observation
       met its stored reference first beat at -257, below the window, and
       paired with D8's, and every later symbol set ALIGN_ERROR. Two such
       resets in a row slipped the same way.
     - Serious
     - While the distance is known, the reference port slice takes no beat
       that would lead the observation by more than 160 beats in a run or
       96 outside one, and from a reset of both domains to the next good
       pair by more than 16 beyond the lead at the reset. A beat that the
       observation waits for is never held.
     - ``test=core_reset``
