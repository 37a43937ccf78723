# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros,
taken from RTL to GDS and hand-off views by the project's own OpenROAD flow.
The per-layer disable (LAYER_DISABLE, CONFIG bits [7:4]) is part of the RTL.
Each observation symbol is paired with its own reference symbol at arming,
also after the observation source fell behind in a wait for gains and after
a reset of the core or of both domains, and after an alignment error, and
each domain's reset reaches the other only through a synchronizer.

![Routed layout of run 66](runs/layout.png)

The picture is the routed database of run 66, with signal layers M2 (light
blue) to M7 (red) over the weight banks in four lane columns and the grid
macros in two back-end columns (`make layout-image`).

## Targets and results

The table gives the specification's targets against run 66. Run 64 built the
RTL of `a439e1d` by `make views` from a clean checkout into an empty build
folder. Run 66 continued run 64's database from the hold stage with the swap
stage of `e9e4272`, and `make signoff` at `e9e4272` signed it off
(`runs/reset_lead.rst`). Run 69, `make views` from a clean checkout of
`e9e4272` into an empty build folder, gave the same netlist, DEF, LEF and
timing views, and a SPEF and GDS that differ only in their dates. Timing is
sign-off's, with extracted parasitics and 5% OCV. Figures that cross a macro
rest on its typical-only model and are estimates.

| Target | Limit | Measured (run 66) |
|---|---|---|
| Setup, `clk` | 941 ps at SS with OCV | +20.6 ps SS, +133.3 ps TT, +186.2 ps FF |
| Setup, shift mode | 10 ns | +548.5 ps SS |
| Hold, both modes | SS and FF | +20.6 ps SS, +10.2 ps TT, +3.5 ps FF |
| Port-register skew | 47 ps | 31.0 ps SS, 30.6 ps TT, 30.0 ps FF |
| Clock pin slew at TT | 60 ps | 36.0 ps |
| Static IR drop | 3% per rail | 1.29% (9.06 mV), worst rail |
| Utilization at start | 48% | 48.5% in the outline frozen at 48% of the first synthesis (51.6% routed) |
| Cells | about 50,000 | 53,989 synthesized, 61,973 placed |
| SLVT share | 32% | 8.3% |
| Sample to RB sum | 14 cycles | 13 |
| Weight address to operand | 4 cycles | 3 |
| Idle to full-load power | 15% | 12.09% at TT (15.72% at SS, where the limit is not given) |
| Throughput | 66 M subcarriers/s | 66.4 M/s on data symbols (16 cycles a subcarrier, 4 lanes); 66.3 M/s over a slot of 256-RB symbols with four DMRS symbols, derived from the 186-cycle gain wait |
| Router markers, DRC, LVS | none | 0; `drc`, `lvs` pass |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.7% of lines (1,153 of 1,157), 99.3% of branches (456 of 459) |
| Hold buffers on SI pins | at most 1,042 | 58 (2,589 hold buffers in all) |

## Status

Run 66 is signed off. `signoff run --release` at `0a15350` on its build
(run 68) gave:

    PASS  slack        42 of 42 items passed, 677 s
    PASS  clocks       16 of 16 items passed, 1172 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.6 (`0a15350`). While the pairing distance is known,
`ref_tready` holds the reference within a lead limit, so that a reset of
both domains, also while the observation source is behind its schedule after
waits for gains, pairs each symbol with its own reference, and a core reset
alone adds the reference beats that it drops to the distance (interface
document, sections 4, 7.1 and 9). Setup at SS is +20.6 ps, above release
1.2's bar of +15 ps.

Every own check of `make own-checks` passed in run 66, and every failing
case among them failed as it must: scan shift through all nine chains of the
final netlist, the four-state run, the clock tree at three corners and at
the tree stage (`make cts-clocks`: port skew 16.6 ps at SS, clock slew 35.5
ps at TT), both latencies, the idle ratio, the views check, the abstract's
size and 360 pins against release 1.2's (`make lef-match`), the chain rules,
the bus plan (`doc/bus_plan.rst`, renewed from run 66), the SRAM windows and
the mutant proofs. `signoff/pending` is empty. No ECO script, patch or metal
change of an earlier layout waits in the tree.

Open items:

- Mutant survivors: CLEAR row-address bit 5 (row order free by the
  specification), and three with Yosys proofs (`make mutant-proof`,
  `mutant-proof-square-sum`, `mutant-proof-divider`). The divider's proof
  assumes a reference-energy bound that it does not derive from the RTL.
- The testbench cannot show metastability, so the reset tests check the
  outcome at every phase of the other clock, and on release 1.3's RTL the
  fabric-reset test passes. A read of the held half while the core is in
  reset is not tested.
- A reset of both domains sets the pairing distance to zero, and the
  reference lead limit keeps the reference's lead inside the arming window
  for one such reset in a run and up to five in a row outside one, with no
  pair between them (interface document, sections 4 and 7.1). More resets in
  a row than that, such as a sixth outside a run, can leave the lead outside
  the window; this was found by reasoning and is not tested. The `arming`
  test keeps one case with the reference 15 observation beats behind, one
  more than the interface allows; it passes.
- An observation symbol that fails on its reference's last beat, followed by
  a reference symbol without its first flag, slips the pairing by a whole
  symbol until the next ARM (interface document, section 7.2). Flags alone
  cannot tell it from a stray last flag in a reference symbol, which the
  recovery covers. This was found by reasoning and is not tested.
- Coverage misses the saturation of the reference buffer's distance
  count at either end and of the lead that a core reset adds to it
  (`rtl/evm_ref_fifo.sv`, four lines and three branches), which no test
  reaches.
- The four-state netlist run counts `scan_out` apart (chain-end flops
  without reset).
- The routed SRAM arrivals are reported against their windows and are not
  a bar (`make sram-windows`). In run 66 the four banks of lane 2 arrive up
  to 6.2 ps before their window at SS, where sign-off's setup and hold into
  the macros pass. The Liberty views carry no OCV derate.
- `duplicates` lists repeated symbol-list set-ups in the testbench's restart,
  core-reset and reference-fault cases and the buffer-and-tap creation shared
  by the tree stage's SRAM-column and port-register steps (`flow/cts.tcl`).
  The changes since release 1.5 add none (`duplicates --change --base
  8462094`).
- `bash .ci/run` passed 8 of 8 steps on a clean checkout of `0a15350` with an
  empty home folder in 23 min 54 s, at `THREADS=3` beside the release
  sign-off run and run 69.

## Releases

| Release | Commit | Run | Verdict | Build |
|---|---|---|---|---|
| 1.6 | `0a15350` | 66, 68 | SIGNOFF PASS | `make signoff` at `0a15350` |
| 1.5 | `6cbf49a` | 61, 63 | SIGNOFF PASS | `make signoff` at `6cbf49a` |
| 1.4 | `7a45182` | 57, 60 | SIGNOFF PASS | `make signoff` at `7a45182` |
| 1.3 | `59b44de` | 44, 50 | SIGNOFF PASS; setup at SS below the +15 ps bar | `make signoff` at `59b44de` |
| 1.2 | `50e49cc` | 36, 40 | SIGNOFF PASS, both configurations | `make signoff` at `50e49cc`: release 1.1, then the ECO on its database in `build/mottramite_evm_eco1/` |
| 1.1 | `ce37aea` | 30 | SIGNOFF PASS | `make signoff` at `ce37aea` |
| 1.0 | `3bad89c` | 23 | SIGNOFF PASS | `make signoff` at `3bad89c` |

Each release builds from a clean checkout of its commit. Verdict lines and
histories are in `runs/releases.rst`, run records in `runs/`.

## Tools

The installed `signoff` command is the sign-off tool, and only its SIGNOFF
PASS signs the design off. The project also needs Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds
every result and is rebuilt from the committed files.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: vectors against the model, the four-state run, sign-off's lock, design, bench, mutants and coverage, the flow through global placement, the early sign-off run, and the floorplan and scan check with their failing cases |
| `make gds` | Synthesis to the routed, filled database and its GDS in `build/mottramite_evm/` |
| `make views` | Liberty at SS, TT and FF, SDC of `func` and `shift`, SPEF, LEF and netlist |
| `make signoff` | Everything from a clean checkout to the views, the whole `signoff run`, then `make own-checks` |
| `make own-checks` | The project's own scripts, each with its failing case |
| `make test` | `signoff run` of lock, design, bench, mutants and coverage |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, bus plan, design review |
| `rtl/`, `model/`, `tb/` | RTL, Python reference model, self-checking testbench |
| `tests/cases/` | Vectors from the model and inputs of the own checks |
| `constraints/`, `flow/` | SDC by mode, OpenROAD stages under make |
| `scripts/` | Checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Run table, run records, pictures, recorded sign-off figures |
