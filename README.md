# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error energy and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros
and four combining lanes, taken from RTL to a routed, filled layout, its GDS
and its hand-off views by the project's own OpenROAD flow.

![Routed layout of run 30](runs/layout.png)

The picture is the routed database of run 30 (`runs/runs.rst`), signal
layers M2 (light blue) to M7 (red) over the weight banks in four lane
columns and the grid macros in the two back-end columns. The supply grid is
left out of the picture. It is written by `make layout-image`, and the IR
drop map `runs/ir_drop.png` by `make ir-map` from the sign-off run's tables.

## Targets and results

The table gives each target of the specification against its measured
figure. Run 30 is `make signoff` from a clean checkout of `d84a117` (RTL
`53bc042`), followed by `signoff run --record` on the same build, which gave
SIGNOFF PASS. Timing is sign-off's, with extracted parasitics, 5% OCV and
the uncertainties, in both modes at SS (0.63 V, 100 C), TT and FF. The SRAM
has a typical-only view, so every slack that crosses a macro, the macro
power and the IR drop are estimates. The records are
`runs/sram_clocks.rst` and `runs/signoff.csv`. Run 30 is the only
clean-checkout run of its flow, so each figure is that run's. Detailed
routing does not repeat exactly across machines: release 1.0's flow gave
+22.4 ps (run 23) and +18.1 ps (run 24) of setup at SS on two machines.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps, closes at SS with OCV | +22.2 ps at SS, +121.4 ps at TT, +171.3 ps at FF | `d84a117`, run 30 |
| Fabric clock `hclk`, setup | 2 ns | met in sign-off; +387.3 ps at SS in the flow after the ECO | `d84a117`, run 30 |
| Shift mode, setup | 10 ns | +629.3 ps at SS | `d84a117`, run 30 |
| Hold | closes at SS and FF | +18.3 ps at SS, +12.0 ps at TT, +10.0 ps at FF, both modes | `d84a117`, run 30 |
| Port registers against the mean `clk` arrival | 5% of the period (47 ps) at every corner | 23.6 ps at SS, 26.3 ps at TT, 27.7 ps at FF (351 registers); `hclk` 3.7 ps at SS | `d84a117`, run 30 |
| Clock pin slew at TT | 60 ps | 49.0 ps, worst of 5,877 pins | `d84a117`, run 30 |
| Insertion delay and skew of `clk` | reported | 336.7 ps mean (297.9 to 380.2) and 82.3 ps of skew at SS, 201.7 ps (175.6 to 238.4) at FF; macros 308.8 to 353.2 ps at SS; `hclk` 136.7 ps at SS (`make clock-tree`) | `d84a117`, run 30 |
| SRAM clock arrivals | inside each column's window before routing (specification, section 10.5) | every SRAM clock pin inside its window at SS and FF (`make cts-clocks`) | `d84a117`, run 30 |
| Global-route overflow | none | 0 | `d84a117`, run 30 |
| Router markers, DRC, LVS | none | 0 markers; `routing`, `drc` and `lvs` pass | `d84a117`, run 30 |
| Signals on M1 to M7 only | M8 and M9 for power | `routing` passes with `top_layer = M7` | `d84a117`, run 30 |
| Static IR drop | at most 3% per rail | 1.29% on VDD (9.06 mV), 1.27% on VSS (8.87 mV), worst macro `u_wgt_store.u_wbank_l2_s0_b0.u_ram` | `d84a117`, run 30 |
| Starting utilization | 48% | 48.0% at the first synthesis; 48.3% at synthesis of the final RTL, 52.0% routed | `d84a117`, run 30 |
| Outline | about 2.5:1, frozen at RTL freeze | die 351.378 x 144.720 um (50,851 um2, limit 50,852), core 347.058 x 140.400 um | `d84a117`, run 30 |
| Cells | about 50,000, at most 100,000 | 53,033 synthesized (50,798 without buffers and ties), 65,333 routed | `d84a117`, run 30 |
| SLVT share | at most 32% of cells | 5.4% | `d84a117`, run 30 |
| Lanes | 2 to 4 | 4 (`FIGURE lanes`) | `d84a117`, run 30 |
| Cycles per subcarrier x lanes | at most 64 | 16 x 4 = 64 | `d84a117`, run 30 |
| Subcarrier rate | 66 M/s | 66.4 M/s (1000 / (16 x 0.941)) | `d84a117`, run 30 |
| Lane accumulator | one cycle | one cycle by construction, timed in the single-cycle setup check | `d84a117`, run 30 |
| Last antenna sample to RB sum | at most 14 cycles | 13 for layer 3 (10 to 13 for layers 0 to 3), on every one of 384 counted subcarriers, in netlist simulation of the final netlist (`make latency`) | `d84a117`, run 30 |
| Weight bank address to lane operand | at most 4 cycles | 3 from the address register, 2 from the bank's capture (`make latency`) | `d84a117`, run 30 |
| Idle to full-load standard-cell power | at most 15% | 11.10% at TT (3.02 of 27.18 mW), 14.07% at SS; final netlist with its SPEF, disarmed window of 6,145 cycles (4 symbol times) against the load window's 11,188, macros left out (`make idle-power`) | `d84a117`, run 30 |
| Power on the workload | reported | 186.6 mW at TT, averaged over the whole workload run (19,052 ns, `test=workload`), of which 169.9 mW in the macros (estimate); not comparable with the load window's standard-cell figure | `d84a117`, run 30 |
| Scan | full scan, 9 chains | 5,869 scan flip-flops in 9 chains (707, 706 x 7, 220), shifted through the final netlist in Icarus (`make scan-shift`) | `d84a117`, run 30 |
| Control outputs after reset | none unknown in a four-state run | none unknown (`make four-state`) | `d84a117`, run 30 |
| Testbench on RTL and netlists | every run passes | `bench` 15 of 15 items on the RTL; `gatesim` 22 of 22 on the synthesized and final netlists | `d84a117`, run 30 |
| Equivalence and RTL comparison | proved | `equiv` and `rtl` pass; 3 of 19,482 points of `rtl` rest on random cycles | `d84a117`, run 30 |
| Crossings | every crossing listed and of its scheme | `crossings` passes | `d84a117`, run 30 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `d84a117`, run 30 |
| Coverage | 90% of lines and branches | 100%, with 2 of 576 points of one saturation branch left out for their reason | `d84a117`, run 30 |
| Hand-off views | built and checked | GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC of `func` and `shift`; `make views-check` passes: LEF pins and M1 to M7 obstructions equal the layout, Liberty pins and arcs equal the netlist, figures within 2.0 ps of STA without derate (at most 0.80 ps off), netlist links, both SDC read with no unmatched name | `d84a117`, run 30 |

## Status

Run 30 is signed off and is release 1.1. The machine's `signoff` command is
the sign-off, and `signoff run --record` on run 30's build gave SIGNOFF PASS
at `mottramite_evm` with `signoff/pending` empty:

    SIGNOFF PASS mottramite_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run inside `make signoff` failed only `record`, because the
standard-cell area had fallen by more than 2% from run 23's recorded
8,572.2 um2 to 8,316.2 um2, and the run with `--record` renewed
`runs/signoff.csv`. Frozen, rebuilt, levels and faults have nothing to judge
here (no frozen database, no committed views, no hardened block, no project
fault), and the kit has no antenna rules.

Every script of `make own-checks` passed on run 30 but one: the failing
case of the SRAM clock check (`make cts-clocks-bad`) did not fail, because
its eight extra buffers put the grid sum column at +259.7 ps, inside that
column's window. The case now uses twelve buffers, and `make cts-clocks` and
`make cts-clocks-bad` were run again on run 30's database with the new case
and windows and passed, the bad case at +333.9 ps. The other scripts each
passed and failed on their bad input: four-state run, scan shift through all
9 chains, clock figures before and after routing, both latencies, idle power
ratio, bus plan, port paths, view checks, IR drop map, floorplan and chain
check, hold buffers by class and the hold margin comparison.

Four mutants survive, within the bars. None can be caught at the ports: bit
34 of the error-energy carry-save sum is constant 1 (proved with Yosys
`sat -prove`), the divider's carry-save bit 29 needs a reference energy
above the largest possible (argued from the widths, with 300,000 random
operand pairs on a model of the tree), the reference-store enable in the
drain state differs only where no beat enters (argued from the control's
transitions, not proved), and a clock gate's test pin changes power only.

The following are open, each recorded in `runs/sram_clocks.rst`:

- The SRAM-input hold buffers were not brought to a quarter of run 23's
  (927, and 172 shared with other endpoints, at global route) in three
  attempts: runs 26 and 30 left 299 and 293 (31.6%), and run 31, with the
  SRAM hold margin at global route cut from 25 to 5 ps on run 30's clock
  tree, left 240 (25.9%, against a quarter at 232) after its ECO rounds,
  with no sign-off run. By the bus plan's count of buffers
  a bit, run 30 has about 1,480 against about 3,150 (47%). The macros' 50 ps
  input hold at FF sets most of what remains, since the windows' lower
  bounds keep the columns from coming earlier.
- The idle power ratio rose from 10.47% to 11.10% at TT (14.07% at SS),
  within the 15% limit, and its cause was not looked for.
- After routing, lane 0's SRAM column lies up to 5.9 ps below the lower
  bound of its window at SS. The windows are checked before routing.

The following are known weaknesses:

- The Liberty views carry no OCV derate, which at SS is up to about 37 ps
  on a port path (`doc/integration.rst`).
- The idle power ratio rests on zero-delay activity, so glitch power is left
  out.
- `bash .ci/run` passed on a clean checkout of `2d63135` in 27.5 minutes
  on the machine of run 23, above the aim of 20 minutes, and on a clean
  checkout of `f1428c6` with an empty home folder in 15 min 50 s on the
  machine of run 30. CI time follows the machine.
- Detailed routing does not repeat exactly across machines: release 1.0's
  flow gave +22.4 ps (run 23) and +18.1 ps (run 24) of setup at SS from
  clean checkouts at eight threads on two machines.

This is one flat level with no hardened partition, so no flat timing across
a hierarchy applies.

## Release

Release 1.1 of `mottramite_evm` is commit `ce37aea`, which holds the RTL of
`53bc042` and the flow of `d84a117` and quotes the figures of run 30. It
moves the SRAM clocks into windows of their own, repairs hold with a margin
for each endpoint class, and keeps function, outline and sign-off bars.
`signoff run signoff/mottramite_evm.toml --release` on a checkout of
`ce37aea` with run 30's build gave:

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 leaves the SRAM-input hold buffers above a quarter of release
1.0's, as the open list above gives.

Release 1.0 of `mottramite_evm` is commit `3bad89c`, which holds the RTL of
`53bc042` and the flow of `45c5912` and quotes the figures of run 23.
`signoff run signoff/mottramite_evm.toml --release` on a checkout of
`3bad89c` with run 23's build gave:

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release builds from its own checkout with `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, bus plan, design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and vector generator |
| `tb/` | Self-checking testbench |
| `tests/cases/` | Vectors generated by the model, and inputs of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's SDC |
| `flow/` | OpenROAD stages in Tcl and Python on OpenDB, under make |
| `scripts/` | Project checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table, run records, layout picture, IR drop map, recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is rebuilt from the committed files.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: the generated vectors against the model; the four-state run and its failing case; sign-off's lock, design, bench, mutants and coverage; the flow through global placement with its constraint, macro and supply checks; the early sign-off run on the placed database; the floorplan and scan chain check and its failing cases |
| `make gds` | Synthesis to the routed, filled database and its GDS in `build/mottramite_evm/`: synthesis, floorplan, scan swap, macros, taps, grid, pins, global placement, port cells and scan chains, repair, detailed placement, clock tree, global route, detailed route, ECO repair and hold rounds, fill and stream |
| `make views` | The hand-off views in `build/mottramite_evm/views/`: Liberty at SS, TT and FF, SDC of `func` and `shift`, SPEF, with the GDS, LEF abstract and netlist beside them |
| `make signoff` | Every result from a clean checkout to GDS and the views, the whole `signoff run`, then the project's own scripts (`make own-checks`) |
| `make own-checks` | Four-state run, scan shift, clock tree figures before and after routing, latencies, idle power ratio, bus plan, port paths, view checks, IR drop map and floorplan check, each with its failing case |
| `make test` | `signoff run` of lock, design, bench, mutants and coverage |
| `make early` | `signoff run --early` on the placed database |
| `make vectors` | Regenerates the model's vectors in `tests/cases/` |
