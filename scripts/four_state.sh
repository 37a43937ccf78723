#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh
# Icarus four-state run of the RTL after reset
# ----------------------------------------------------------------------------
set -eu -o pipefail

out=${1:-build/four_state}
plusargs=${2:-}
mkdir -p "$out"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# netlist in place of the RTL
# The kit has Verilog models of its RVT cells only, so each other threshold
# voltage gets a renamed copy. Flops get 100 ps from clock to output, since
# the clock tree has no delay here.
if [ -n "${FOUR_STATE_NETLIST:-}" ]; then
    files=$FOUR_STATE_NETLIST
    cells=""
    for vt in R L SL; do
        for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
            sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/buf \((QN?), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v" \
                > "$out/cells_${group}_$vt.v"
            cells="$cells $out/cells_${group}_$vt.v"
        done
    done
fi

# The kit's cell models draw "sorry" notes from Icarus about specify paths,
# which do not touch the function.
iverilog -g2012 -o "$out/sim" -s four_state_tb \
    tests/cases/four_state_tb.sv tests/cases/fakeram_256x64_model.v $cells $files \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; exit 1; }

vvp -n "$out/sim" $plusargs > "$out/run.log" 2>&1 || { tail -n 20 "$out/run.log"; exit 1; }
tail -n 5 "$out/run.log"
if [ -z "${FOUR_STATE_NETLIST:-}" ]; then
    grep -q '^FOUR-STATE PASS$' "$out/run.log"
    exit
fi

# netlist verdict
# With scan_en low, scan_out follows the last flop of each chain, which has
# no reset and stays unknown until data reaches it. Those samples are
# counted apart, and any other unknown output fails.
grep -q '^FOUR-STATE \(PASS\|FAIL\)' "$out/run.log" || { echo "FOUR-STATE FAIL no verdict in $out/run.log"; exit 1; }
scan_only=$(grep -Ec '^unknown core output .*obs_tready=[01] ref_tready=[01] wgt_tready=[01] scan_out=' "$out/run.log" || true)
unknown=$(grep -c '^unknown ' "$out/run.log" || true)
other=$((unknown - scan_only))
if [ "$other" -ne 0 ]; then
    echo "FOUR-STATE FAIL $other samples with a functional output unknown, $scan_only with only scan_out unknown"
    exit 1
fi
echo "FOUR-STATE PASS netlist, every functional output known; $scan_only samples with only scan_out unknown"
