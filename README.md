# Mottramite-EVM

Mottramite-EVM (`mottramite_evm`) is the beam-domain EVM analyzer of a
massive-MIMO radio unit. It combines the coupler observations of 16 antennas
into four layer symbols with stored precoder weights, estimates each layer's
channel on DMRS symbols, equalizes data symbols, and sums error energy and
reference energy for every RB and layer, which software reads over AHB-Lite.
It is one flat block in ASAP7 at 1.0625 GHz with 24 `fakeram_256x64` macros
and four combining lanes, taken from RTL to a routed, filled layout, its GDS
and its hand-off views by the project's own OpenROAD flow. Release 1.2 adds a
per-layer disable (LAYER_DISABLE, CONFIG bits [7:4]) as an ECO on release
1.1's routed database, with its own sign-off.

![Routed layout of run 30](runs/layout.png)

The picture is the routed database of run 30 (`runs/runs.rst`), release
1.1, which release 1.2 changes by 123 cells and 891 rerouted nets. It shows
signal layers M2 (light blue) to M7 (red) over the weight banks in four lane
columns and the grid macros in the two back-end columns. The supply grid is
left out of the picture. It is written by `make layout-image`, and the IR
drop map `runs/ir_drop.png` by `make ir-map` from the tables of run 40's
release 1.1 sign-off run.

## Targets and results

The table gives each target of the specification against its measured
figure for release 1.2. Run 36 is `make signoff` from a clean checkout: its
ECO stages ran at `515794c` on run 30's release database, and its sign-off
and own checks at `21eb05e`, which changed no stage input (`runs/eco1.rst`).
Run 39 is the `--release` run of both configurations at `50e49cc` on the
same build, with the tests added to the patched testbench after the
release. Run 40 is `make signoff` from a clean checkout of `1b45ea8` into
an empty build folder, which built release 1.1 from synthesis and the ECO
on it. Every item of its two sign-off runs reads as in run 36's, so each
figure below stands for run 40 as well.
Timing is sign-off's, with extracted parasitics, 5% OCV and the
uncertainties, in both modes at SS (0.63 V, 100 C), TT and FF. The SRAM has
a typical-only view, so every slack that crosses a macro, the macro power
and the IR drop are estimates. Release 1.1's figures (run 30) are in
`runs/sram_clocks.rst`, and `runs/eco1.rst` sets the two side by side.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps, closes at SS with OCV | +18.8 ps at SS, +121.6 ps at TT, +171.2 ps at FF | `21eb05e`, run 36 |
| Fabric clock `hclk`, setup | 2 ns | met in sign-off; +357.5 ps at SS in the ECO's repair stage | `21eb05e`, run 36 |
| Shift mode, setup | 10 ns | +620.1 ps at SS | `21eb05e`, run 36 |
| Hold | closes at SS and FF | +19.1 ps at SS, +12.0 ps at TT, +8.3 ps at FF, both modes | `21eb05e`, run 36 |
| Port registers against the mean `clk` arrival | 5% of the period (47 ps) at every corner | 24.9 ps at SS, 27.5 ps at TT, 28.9 ps at FF (351 registers); `hclk` 4.7 ps at SS | `21eb05e`, run 36 |
| Clock pin slew at TT | 60 ps | 49.0 ps, worst of 5,902 pins | `21eb05e`, run 36 |
| Insertion delay and skew of `clk` | reported | 336.8 ps mean (297.9 to 380.2) and 82.3 ps of skew at SS, 201.8 ps (175.6 to 238.4) at FF; macros 308.8 to 353.3 ps at SS; `hclk` 138.3 ps at SS (`make eco1-clock-tree`) | `21eb05e`, run 36 |
| SRAM clock arrivals | inside each column's window before routing (specification, section 10.5) | unchanged by the ECO: every SRAM arrival within 0.5 ps of release 1.1's at SS, TT and FF (`make eco1-clock-tree`); release 1.1 met the windows before routing | `21eb05e`, run 36 |
| Frozen layout | ports, pins, pin order, outline and placement kept; cells moved and removed 0, added at most 200 | `frozen` passes: 123 cells added, 0 moved, 0 removed, 0 resized; 891 nets rerouted | `21eb05e`, run 36 |
| Router markers, DRC, LVS | none | 0 markers; `routing`, `drc` and `lvs` pass | `21eb05e`, run 36 |
| Signals on M1 to M7 only | M8 and M9 for power | `routing` passes with `top_layer = M7` | `21eb05e`, run 36 |
| Static IR drop | at most 3% per rail | 1.29% on VDD (9.06 mV), 1.27% on VSS (8.87 mV), worst macro `u_wgt_store.u_wbank_l2_s0_b0.u_ram` | `21eb05e`, run 36 |
| Starting utilization | 48% | 48.0% at the first synthesis; 52.1% routed | `21eb05e`, run 36 |
| Outline | about 2.5:1, frozen at RTL freeze | die 351.378 x 144.720 um (50,851 um2, limit 50,852), core 347.058 x 140.400 um, equal to release 1.1's | `21eb05e`, run 36 |
| Cells | about 50,000, at most 100,000 | 53,446 synthesized from the patched RTL (51,179 without buffers and ties), 65,456 routed | `21eb05e`, run 36 |
| SLVT share | at most 32% of cells | 5.4% | `21eb05e`, run 36 |
| Lanes | 2 to 4 | 4 (`FIGURE lanes`) | `21eb05e`, run 36 |
| Cycles per subcarrier x lanes | at most 64 | 16 x 4 = 64 | `21eb05e`, run 36 |
| Subcarrier rate | 66 M/s | 66.4 M/s (1000 / (16 x 0.941)) | `21eb05e`, run 36 |
| Lane accumulator | one cycle | one cycle by construction, timed in the single-cycle setup check | `21eb05e`, run 36 |
| Last antenna sample to RB sum | at most 14 cycles | 13, in netlist simulation of the ECO's final netlist (`make eco1-latency`) | `21eb05e`, run 36 |
| Weight bank address to lane operand | at most 4 cycles | 3 from the address register, 2 from the bank's capture (`make eco1-latency`) | `21eb05e`, run 36 |
| Idle to full-load standard-cell power | at most 15% | 11.16% at TT (3.04 of 27.23 mW), 14.13% at SS; ECO's final netlist with its SPEF, disarmed window of 6,145 cycles against the load window's 11,188, macros left out (`make eco1-idle-power`) | `21eb05e`, run 36 |
| Power on the workload | reported | 186.6 mW at TT over the whole workload run (19,052 ns), of which 169.9 mW in the macros (estimate) | `21eb05e`, run 36 |
| Scan | full scan, 9 chains | 5,894 scan flip-flops in 9 chains (707, 706 x 4, 715, 714, 706, 228), shifted through the ECO's netlist in Icarus (`make eco1-scan-shift`) | `21eb05e`, run 36 |
| Control outputs after reset | none unknown in a four-state run | none unknown on the patched RTL; on the ECO's netlist every functional output known, and `scan_out` unknown while `scan_en` is low, as it follows chain-end flops without reset (`make eco1-four-state`) | `21eb05e`, run 36 |
| Testbench on RTL and netlists | every run passes | `bench` 16 of 16 items on the patched RTL, with the tests added after the release; `gatesim` 24 of 24 on the patched synthesized and the ECO's final netlists | `50e49cc`, run 39 |
| Equivalence and RTL comparison | proved | `equiv` and `rtl` pass; 3 of 19,557 points of `rtl` rest on random cycles | `21eb05e`, run 36 |
| Crossings | every crossing listed and of its scheme | `crossings` passes, with the new hold word in the qualified list | `21eb05e`, run 36 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `50e49cc`, run 39 |
| Coverage | 90% of lines and branches | 100% of 1,070 lines and 427 branches, with 2 of 580 points of one saturation branch left out for their reason | `50e49cc`, run 39 |
| Hand-off views | built and checked | GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC of `func` and `shift`; `make eco1-views-check` passes, and the LEF's size and 360 pins equal release 1.1's (`make eco1-lef-match`) | `21eb05e`, run 36 |

## Status

Release 1.2 is run 36's ECO database, `build/mottramite_evm_eco1/final.odb`
and its GDS and views. The machine's `signoff` command is the sign-off, and
`signoff run signoff/mottramite_evm_eco1.toml --release` on a checkout of
`50e49cc` with run 36's build gave (run 39):

    PASS  bench        16 of 16 items passed, 98 s
    PASS  frozen       5 of 5 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same run on `b1f7834`, before the tests of `runs/eco1.rst`, section 8,
were added, had given the same verdict.

Inside `make signoff`, both sign-off runs gave SIGNOFF PASS, with the lock
not applicable in a checkout without the locked copies:

    SIGNOFF PASS mottramite_evm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mottramite_evm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

`signoff run --record` of the ECO, run beside `make signoff` on the same
build, gave SIGNOFF PASS with 29 passed and wrote the ECO's rows of
`runs/signoff.csv`. Run again at `3c52b6f` with the added tests, it gave
SIGNOFF PASS with 29 passed and left every row unchanged.

The ECO changed no file of release 1.1 under `rtl/`, `tb/`, `tests/cases/`,
`model/`, `constraints/` or `flow/`. Its RTL, model, testbench and vector
changes are patches in `eco/eco1/`, which `make eco1-sources` applies to a
copy in `build/mottramite_evm_eco1/`. The patched testbench is the locked
one with one changed expectation (CONFIG reads 0x000000FF after a write of
all ones) and the layer tests added (`+test=layers`). Its own sign-off
configuration is `signoff/mottramite_evm_eco1.toml`, with the same locked
limits and a `[frozen]` table against release 1.1's `final.odb`. The gate
points, the tool's lines, what failed on the way and the figures against
run 30 are in `runs/eco1.rst`.

Every script of `make own-checks` passed on release 1.1's build in run 36,
each with its failing case. Every script of `make eco1-own-checks` passed on
the ECO, each of the new ones with its failing case: the four-state run on
the patched RTL and on the ECO's netlist, scan shift through all nine
chains, both latencies (13 and 3 cycles), the idle power ratio (11.16%), the
SRAM clock arrivals at SS, TT and FF against release 1.1's, the view checks,
the LEF's size and pins against release 1.1's, and the slack at each gate
point. The second start of `make signoff` took 2 h 7 min, of which the
ECO's stages took about 33 minutes.

Run 40 took 3 h 45 min at eight threads from an empty build folder: 1 h
39 min for release 1.1's flow to its GDS, 34 min 40 s for the ECO from
release 1.1's `final.odb` to its GDS, and the rest for the views, both
sign-off runs and both sets of own checks, all of which passed, with
`make mutant-proof`, `mutant-proof-bad` and `eco1-mutant-proof` inside
`make signoff` for the first time. Both sign-off runs gave the verdicts
above. The proofs of the error-sum and divider survivors joined the own
checks after run 40, at `fe2929d`, and were run on their own on run 40's
checkout and build, where each passed and each failing case failed.
`signoff run --release` of both configurations at `fe2929d` on run 40's
build gave (run 41):

    SIGNOFF PASS mottramite_evm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release, `test=layers` gained both resets together while
armed, a fabric reset in each `hclk` cycle and a core reset in each `clk`
cycle of the ARM handshake, and a sweep of ARMs over ten clock phases, each
seen to fail on a planted fault. Run 38 gave `bench` 16 of 16 and
`gatesim` 24 of 24 with them on run 36's build (`runs/eco1.rst`,
section 8).

Five mutants survive, within the bars (26 of 30, at the bar of 26; 19 of
20 in control). Four are release 1.1's, given under release 1.1 below. The
fifth inverts bit 5 of the CLEAR row address in the grid, and is not
caught because CLEAR writes zero to every row and the order of its rows is
free by the specification.

The following are open:

- The four-state netlist run counts `scan_out` apart, because chain-end
  flops have no reset. The locked four-state bench checks it, so the
  release's own run on the RTL, where scan is not yet inserted, is the one
  that checks it as written.
- The ECO's incremental global route reports no overflow figure. Detailed
  routing ended with 0 markers.
- The copy of a planted fault (the LAYER_DISABLE hold word taken one
  `hclk` cycle late) that passed the testbench at release 1.2 was not kept.
  Planted again, it fails `test=layers` (`runs/eco1.rst`, section 8).
- Release 1.1's open items below stand for release 1.2 as well, since the
  ECO keeps its clock tree and hold buffers.
- The idle ratio's rise from 10.47% in release 1.0 to 11.10% in release 1.1
  comes from the hold buffers, which draw 0.17 mW more while disarmed
  though there are a third fewer (`runs/eco1.rst`, section 6). The ECO adds
  0.02 mW, in its 25 registers, for 11.16%.

The following are known weaknesses:

- The Liberty views carry no OCV derate, which at SS is up to about 37 ps
  on a port path (`doc/integration.rst`).
- The idle power ratio rests on zero-delay activity, so glitch power is left
  out.
- `bash .ci/run` passed on a clean checkout of `c4f4859` with an empty
  home folder in 18 min 39 s (11 of 11 steps) on the machine of run 36,
  with the ECO's patch and its lock, design, bench, mutants and coverage
  run, the added tests included; on `b1f7834` it took 18 min 34 s, and on
  `2d63135` 27.5 minutes on the machine of run 23. CI time
  follows the machine.
- Detailed routing does not repeat exactly across machines: release 1.0's
  flow gave +22.4 ps (run 23) and +18.1 ps (run 24) of setup at SS from
  clean checkouts at eight threads on two machines. Release 1.2's ECO starts
  from release 1.1's `final.odb`, so it can only be rebuilt exactly where
  run 30's database is.

This is one flat level with no hardened partition, so no flat timing across
a hierarchy applies.

## Releases

Release 1.2 of `mottramite_evm` is commit `50e49cc`. It holds release
1.1's RTL, constraints and flow unchanged, the ECO in `eco/eco1/` (RTL,
model, testbench and vector patches, and the edit, route and repair stages)
with its sign-off configuration and record, and quotes the figures of run
36. It adds LAYER_DISABLE (CONFIG bits [7:4], reset 0) as 123 cells on
release 1.1's routed database, 25 of them registers, with no release cell
moved, removed or resized, and its `--release` run gave the verdict lines
of the status section. It was first signed at `b1f7834`. `50e49cc` adds
four parts to the patched testbench's `test=layers` and the proof of the
reference-store mutant, and changes no input of a stage, so run 36's
database stands.

Release 1.1 of `mottramite_evm` is commit `ce37aea`, which holds the RTL of
`53bc042` and the flow of `d84a117` and quotes the figures of run 30. It
moves the SRAM clocks into windows of their own, repairs hold with a margin
for each endpoint class, and keeps function, outline and sign-off bars.
`signoff run signoff/mottramite_evm.toml --release` on a checkout of
`ce37aea` with run 30's build gave:

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On release 1.2's checkout `50e49cc`, with the same build, release 1.1's
configuration gave again (run 39):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1's open items:

- The SRAM-input hold buffers were not brought to a quarter of run 23's
  (927, and 172 shared with other endpoints, at global route) in three
  attempts: runs 26 and 30 left 299 and 293 (31.6%), and run 31, with the
  SRAM hold margin at global route cut from 25 to 5 ps on run 30's clock
  tree, left 240 (25.9%, against a quarter at 232) after its ECO rounds,
  with no sign-off run. By the bus plan's count of buffers
  a bit, run 30 has about 1,480 against about 3,150 (47%). The macros' 50 ps
  input hold at FF sets most of what remains, since the windows' lower
  bounds keep the columns from coming earlier.
- After routing, four weight-bank SRAMs of run 30 lie below the lower
  bounds of their windows at SS, two of lane 0 by up to 5.9 ps and two of
  lane 3 by up to 1.6 ps (`make eco1-clock-tree`, release side). The
  windows are checked before routing, and the lane 3 pair was not listed
  for release 1.1 until this check ran on the routed database.
- Its surviving mutants, none of which can be caught at the ports:
  bit 34 of the error-energy carry-save sum stuck at 1, the divider's
  carry-save bit 29, the reference-store enable in the drain state, and a
  clock gate's test pin, which changes power only. Each of the first three
  has a proof with Yosys `sat` on the RTL module, run by `make
  mutant-proof-square-sum`, `mutant-proof-divider` and `mutant-proof`, and
  on the patched RTL by the `eco1-` targets of the same names:
  - Bit 34 of the tree is 1 for every error input (bit 33 as well), every
    counted sum holds it by induction from a reset, and with the registers
    shared every next state and output of the unit equals the mutant's.
    With bit 32, which varies, the same proof fails (`make
    mutant-proof-square-sum-bad`).
  - The divider's mutant changes its term only for a factor of 589,824
    (0x90000) or more. The proof assumes each layer's reference energy at
    the divider's input to be at most 393,216 (12 subcarriers of two squared
    8-bit parts), which the script derives from the estimator's RTL and
    does not prove from it. Under that bound the factor registers stay
    within it by induction, and every next state and output equals the
    mutant's. With a bound of 589,824 the same proof fails (`make
    mutant-proof-divider-bad`).
  - The reference-store term differs only in states that no input sequence
    reaches, which induction on the input register and control shows, and a
    mutant that the bench kills fails the same proof (`make
    mutant-proof-bad`).

Release 1.0 of `mottramite_evm` is commit `3bad89c`, which holds the RTL of
`53bc042` and the flow of `45c5912` and quotes the figures of run 23.
`signoff run signoff/mottramite_evm.toml --release` on a checkout of
`3bad89c` with run 23's build gave:

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mottramite_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release builds from its own checkout with `make signoff`, release 1.2
on top of release 1.1's database, which the same checkout builds first.
Run 40 did so from an empty build folder.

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
| `eco/eco1/` | ECO 1 (layer disable): patches of the RTL, model, testbench and vectors, and the edit, route and repair stages on release 1.1's database |
| `scripts/` | Project checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table, run records, layout picture, IR drop map, recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
GNU patch, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is rebuilt from the committed files.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: the generated vectors against the model; the four-state run and its failing case; sign-off's lock, design, bench, mutants and coverage; the flow through global placement with its constraint, macro and supply checks; the early sign-off run on the placed database; the floorplan and scan chain check and its failing cases; the ECO's patches, its vectors against the patched model, and its lock, design, bench, mutants and coverage |
| `make gds` | Synthesis to the routed, filled database and its GDS in `build/mottramite_evm/`: synthesis, floorplan, scan swap, macros, taps, grid, pins, global placement, port cells and scan chains, repair, detailed placement, clock tree, global route, detailed route, ECO repair and hold rounds, fill and stream |
| `make views` | The hand-off views in `build/mottramite_evm/views/`: Liberty at SS, TT and FF, SDC of `func` and `shift`, SPEF, with the GDS, LEF abstract and netlist beside them |
| `make signoff` | Every result from a clean checkout to GDS and the views, release 1.1 and the ECO, the whole `signoff run` of each configuration, then the project's own scripts on each (`make own-checks`, `make eco1-own-checks`) |
| `make eco1` | The ECO from `build/mottramite_evm/final.odb` to its GDS and views in `build/mottramite_evm_eco1/`: patched sources and synthesis, edit, detailed route, repair, fill, stream and views |
| `make eco1-own-checks` | The own checks on the ECO: four-state runs, scan shift, latencies, idle power ratio, SRAM clock arrivals against release 1.1's, view checks, LEF against release 1.1's, gate-point slack and the proofs of three surviving mutants on the patched RTL, with their failing cases |
| `make eco1-function` | `signoff run` of the ECO's lock, design, bench, mutants and coverage |
| `make own-checks` | Four-state run, scan shift, clock tree figures before and after routing, latencies, idle power ratio, bus plan, port paths, view checks, IR drop map, floorplan check and the proofs of three surviving mutants, each with its failing case |
| `make test` | `signoff run` of lock, design, bench, mutants and coverage |
| `make early` | `signoff run --early` on the placed database |
| `make vectors` | Regenerates the model's vectors in `tests/cases/` |
