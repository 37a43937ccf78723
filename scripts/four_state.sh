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

# The kit's cell models draw "sorry" notes from Icarus about specify paths,
# which do not touch the function.
iverilog -g2012 -o "$out/sim" -s four_state_tb \
    tests/cases/four_state_tb.sv tests/cases/fakeram_256x64_model.v "$cells" $files \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; exit 1; }

vvp -n "$out/sim" $plusargs > "$out/run.log" 2>&1 || { tail -n 20 "$out/run.log"; exit 1; }
tail -n 5 "$out/run.log"
grep -q '^FOUR-STATE PASS$' "$out/run.log"
