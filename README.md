# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros,
taken from RTL to GDS and hand-off views by the project's own OpenROAD flow.
The per-layer disable (LAYER_DISABLE, CONFIG bits [7:4]) is part of the RTL.

![Routed layout of run 30](runs/layout.png)

The picture is the routed database of run 30 (release 1.1), with signal
layers M2 (light blue) to M7 (red) over the weight banks in four lane
columns and the grid macros in two back-end columns (`make layout-image`).

## Targets and results

The table gives the specification's targets against release 1.2 (run 36,
`21eb05e`; rebuilt from an empty build folder as run 40 at `1b45ea8` with
every sign-off item the same). Timing is sign-off's, with extracted
parasitics and 5% OCV. Figures that cross a macro rest on its typical-only
model and are estimates. The rolled-in RTL has not yet been laid out.

| Target | Limit | Measured (run 36) |
|---|---|---|
| Setup, `clk` | 941 ps at SS with OCV | +18.8 ps SS, +121.6 ps TT, +171.2 ps FF |
| Setup, shift mode | 10 ns | +620.1 ps SS |
| Hold, both modes | SS and FF | +19.1 ps SS, +12.0 ps TT, +8.3 ps FF |
| Port-register skew | 47 ps | 28.9 ps (FF, worst corner) |
| Clock pin slew at TT | 60 ps | 49.0 ps |
| Static IR drop | 3% per rail | 1.29% VDD, 1.27% VSS |
| Utilization at start | 48% | 48.0% (52.1% routed) |
| Cells | about 50,000 | 65,456 routed |
| SLVT share | 32% | 5.4% |
| Sample to RB sum | 14 cycles | 13 |
| Weight address to operand | 4 cycles | 3 |
| Idle to full-load power | 15% | 11.16% at TT |
| Throughput | 66 M subcarriers/s | 66.4 M/s, 4 lanes |
| Router markers, DRC, LVS | none | 0; `drc`, `lvs` pass |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% |

## Status

The rolled-in RTL passes the testbench, mutants and coverage in CI, with
the flow through global placement and the early sign-off run. Release 1.3
(the rolled-in RTL built again from synthesis, with the scan chains
reordered by clock leaf to recover the hold buffers on SI pins) is in
progress. Its study, flow changes and run records go in `runs/`.

Open items, carried from release 1.2 (`runs/releases.rst`):

- Mutant survivors: CLEAR row-address bit 5 (row order free by the
  specification), and three with Yosys proofs (`make mutant-proof`,
  `mutant-proof-square-sum`, `mutant-proof-divider`). The divider's proof
  assumes a reference-energy bound that it does not derive from the RTL.
- The four-state netlist run counts `scan_out` apart (chain-end flops
  without reset).
- SRAM-input hold buffers at 31.6% of run 23's, not a quarter; four
  weight-bank SRAMs below their SS windows after routing by up to 5.9 ps.
- The Liberty views carry no OCV derate.

## Releases

| Release | Commit | Run | Verdict | Build |
|---|---|---|---|---|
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
