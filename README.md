# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros,
taken from RTL to GDS and hand-off views by the project's own OpenROAD flow.
The per-layer disable (LAYER_DISABLE, CONFIG bits [7:4]) is part of the RTL.
The RTL of this commit pairs each observation symbol with its own reference
symbol at arming and after an alignment error at every offset that the
interface allows, and samples each domain's reset in the other only through
a synchronizer.

![Routed layout of run 53](runs/layout.png)

The picture is the routed database of run 53, with signal layers M2 (light
blue) to M7 (red) over the weight banks in four lane columns and the grid
macros in two back-end columns (`make layout-image`).

## Targets and results

The table gives the specification's targets against run 53, `make signoff`
from a clean checkout of `ec5f3ea` into an empty build folder, continued at
`a14aa9d` from the swap stage on (`runs/release14.rst`). Timing is
sign-off's, with extracted parasitics and 5% OCV. Figures that cross a macro
rest on its typical-only model and are estimates.

| Target | Limit | Measured (run 53) |
|---|---|---|
| Setup, `clk` | 941 ps at SS with OCV | +20.2 ps SS, +112.6 ps TT, +145.1 ps FF |
| Setup, shift mode | 10 ns | +560.8 ps SS |
| Hold, both modes | SS and FF | +16.6 ps SS, +9.8 ps TT, +4.4 ps FF |
| Port-register skew | 47 ps | 56.1 ps at SS, 47.6 ps at FF: **not met** |
| Clock pin slew at TT | 60 ps | 50.8 ps |
| Static IR drop | 3% per rail | 1.29% (9.06 mV), worst rail |
| Utilization at start | 48% | 48.0% (52.0% routed) |
| Cells | about 50,000 | 55,048 synthesized, 63,549 placed |
| SLVT share | 32% | 5.6% |
| Sample to RB sum | 14 cycles | 13 |
| Weight address to operand | 4 cycles | 3 |
| Idle to full-load power | 15% | 11.28% at TT (14.19% at SS) |
| Throughput | 66 M subcarriers/s | 66.4 M/s on data symbols (16 cycles a subcarrier, 4 lanes); 66.3 M/s over a slot of 256-RB symbols with four DMRS symbols, derived from the 186-cycle gain wait |
| Router markers, DRC, LVS | none | 0; `drc`, `lvs` pass |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% |
| Hold buffers on SI pins | at most 1,042 | 50 (3,063 hold buffers in all) |

## Status

Run 53 is not signed off. `signoff run` at `a5416e6` on its build gave
(run 55):

    OPEN  clocks       13 of 16 items passed, 657 s
            fail port_skew/func/SS/clk: 0.056123 ns (at most 0.04705), u_wgt_load.event_load_error$_SDFF_PN0_/CLK at 0.358, mean 0.3019; 3 of 351 port registers over
    PASS  slack        42 of 42 items passed, 421 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN mottramite_evm (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The port-register skew of `clk` misses its bar by 9.1 ps at SS: the register
`u_wgt_load.event_load_error`, which takes `wgt_tlast` from its port, is
clocked 56.1 ps after the mean of the port registers. It stands in
`signoff/pending` (`runs/release14.rst`, section 4). Release 1.3 (`59b44de`)
remains the last signed-off release. It still has the three faults of
symbol pairing and reset sampling that this commit mends.

Every own check of `make own-checks` but one passed in run 53, and every
failing case among them failed as it must. `make cts-clocks` failed on the
same cause as sign-off's skew: at the tree stage the weight loader's port
registers `wgt_tready`, `complete_q` and `event_load_error` sit on a leaf
64.4 ps after the mean of the port registers at SS, against the check's
40 ps (`signoff/pending`). The others were: scan shift through all nine chains of
the final netlist, the four-state run, both latencies, the idle ratio, the
views check, the abstract's size and 360 pins against release 1.2's (`make
lef-match`), the chain rules, the bus plan (`doc/bus_plan.rst`, renewed
from run 53) and the mutant proofs.

Open items:

- Port-register skew of `clk` at 56.1 ps against 47 ps, and 64.4 ps at the
  tree stage against `make cts-clocks`'s 40 ps (`signoff/pending`).
- Mutant survivors: CLEAR row-address bit 5 (row order free by the
  specification), and three with Yosys proofs (`make mutant-proof`,
  `mutant-proof-square-sum`, `mutant-proof-divider`). The divider's proof
  assumes a reference-energy bound that it does not derive from the RTL.
- The testbench cannot show metastability, so the reset tests check the
  outcome at every phase of the other clock, and on release 1.3's RTL the
  fabric-reset test passes. A read of the held half while the core is in
  reset is not tested.
- The four-state netlist run counts `scan_out` apart (chain-end flops
  without reset).
- The routed SRAM arrivals are reported against their windows and are not
  a bar (`make sram-windows`). The Liberty views carry no OCV derate.
- `bash .ci/run` passed 8 of 8 steps on a clean checkout of `41de135` with an
  empty home folder in 19 min 31 s.

## Releases

| Release | Commit | Run | Verdict | Build |
|---|---|---|---|---|
| 1.4 candidate | not released | 53, 55 | not signed off: port-register skew open | `make signoff` at `a14aa9d` or later |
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
