# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros,
taken from RTL to GDS and hand-off views by the project's own OpenROAD flow.
The per-layer disable (LAYER_DISABLE, CONFIG bits [7:4]) is part of the RTL,
and release 1.3 is function-equal to release 1.2.

![Routed layout of run 44](runs/layout.png)

The picture is the routed database of run 44 (release 1.3), with signal
layers M2 (light blue) to M7 (red) over the weight banks in four lane
columns and the grid macros in two back-end columns (`make layout-image`).

## Targets and results

The table gives the specification's targets against release 1.3, built by
`make signoff` from a clean checkout of `10e3c68` at eight threads (run 44,
`runs/release13.rst`). Timing is sign-off's, with extracted parasitics and
5% OCV. Figures that cross a macro rest on its typical-only model and are
estimates.

| Target | Limit | Measured (run 44) |
|---|---|---|
| Setup, `clk` | 941 ps at SS with OCV | +3.7 ps SS, +117.3 ps TT, +166.2 ps FF |
| Setup, shift mode | 10 ns | +576.0 ps SS |
| Hold, both modes | SS and FF | +19.6 ps SS, +10.2 ps TT, +4.6 ps FF |
| Port-register skew | 47 ps | 36.7 ps (FF, worst corner) |
| Clock pin slew at TT | 60 ps | 44.7 ps |
| Static IR drop | 3% per rail | 1.29% VDD, 1.27% VSS |
| Utilization at start | 48% | 48.0% (51.4% routed) |
| Cells | about 50,000 | 53,446 synthesized, 61,322 placed |
| SLVT share | 32% | 5.3% |
| Sample to RB sum | 14 cycles | 13 |
| Weight address to operand | 4 cycles | 3 |
| Idle to full-load power | 15% | 11.39% at TT (14.25% at SS) |
| Throughput | 66 M subcarriers/s | 66.4 M/s, 4 lanes |
| Router markers, DRC, LVS | none | 0; `drc`, `lvs` pass |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% |
| Hold buffers on SI pins | at most 1,042 | 35 (7,021 hold buffers in release 1.2, 2,733 now) |

## Status

Release 1.3 is commit `59b44de`. The machine's `signoff` command is the
sign-off, and `signoff run --release` at `59b44de` on run 44's build gave
(run 50):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is met at +3.7 ps but misses release 1.2's bar of +15 ps, which
stands open below.

Every own check of `make own-checks` passed in run 44, and every failing
case among them failed as it must: scan shift through all nine chains of the final netlist, the four-state
run, both latencies, the idle ratio, the views check, the abstract's size and
360 pins against release 1.2's (`make lef-match`), the chain rules, the bus
plan (`doc/bus_plan.rst`, renewed from run 44) and the mutant proofs.

Open items:

- Setup at SS is +3.7 ps, against release 1.2's bar of +15 ps
  (`signoff/pending`). The ECO repair after routing times the nets that it
  changes on their global route, which on this layout is 20 to 30 ps
  optimistic on the worst paths (`runs/release13.rst`, section 4).
- Mutant survivors: CLEAR row-address bit 5 (row order free by the
  specification), a clock gate's test pin (power only), and three with Yosys
  proofs (`make mutant-proof`, `mutant-proof-square-sum`,
  `mutant-proof-divider`). The divider's proof assumes a reference-energy
  bound that it does not derive from the RTL.
- The four-state netlist run counts `scan_out` apart (chain-end flops
  without reset).
- The routed SRAM arrivals are reported against their windows and are not
  a bar. In run 44 all 24 lie inside them at SS and FF (`make
  sram-windows`). The Liberty views carry no OCV derate.
- `bash .ci/run` passed 8 of 8 steps on clean checkouts with an empty home
  folder, in 13 min 56 s at `22c6948` and in 15 min 17 s at `59b44de`.

## Releases

| Release | Commit | Run | Verdict | Build |
|---|---|---|---|---|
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
