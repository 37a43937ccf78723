#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Proof that the reference-store mutant is equivalent
# ----------------------------------------------------------------------------

# MUTANT=store proves the surviving mutant equivalent. MUTANT=control plants
# a mutant that the bench kills, and the proof must then fail. RTL_DIR names
# another copy of the RTL.
set -euo pipefail

work=$1
mutant=${MUTANT:-store}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mutant_proof
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)

rm -rf "$work"
mkdir -p "$work"
cp "$rtl/evm_pkg.sv" "$rtl/evm_obs_in.sv" "$rtl/evm_ctrl.sv" "$work/"

# mutated control
original='state_q == DRAIN \&\& beat_valid'
case $mutant in
  store)   changed='1'"'"'b1 \&\& beat_valid' ;;
  control) changed='state_q == DRAIN \&\& 1'"'"'b1' ;;
  *)       echo "MUTANT PROOF FAIL unknown mutant $mutant"; exit 1 ;;
esac
sed -e 's/^module evm_ctrl /module evm_ctrl_mutant /' -e "s/$original/$changed/" \
  "$rtl/evm_ctrl.sv" > "$work/evm_ctrl_mutant.sv"
if [ "$(diff "$rtl/evm_ctrl.sv" "$work/evm_ctrl_mutant.sv" | grep -c '^>')" -ne 2 ]; then
  echo "MUTANT PROOF FAIL the store term was not found in $rtl/evm_ctrl.sv"
  exit 1
fi

# both copies of the cut
sed -e 's/^module control_cut /module control_cut_gold /' -e 's/CONTROL_MODULE/evm_ctrl/' \
  "$here/control_cut.sv" > "$work/control_cut_gold.sv"
sed -e 's/^module control_cut /module control_cut_gate /' -e 's/CONTROL_MODULE/evm_ctrl_mutant/' \
  "$here/control_cut.sv" > "$work/control_cut_gate.sv"

cp "$here/equivalence.ys" "$work/equivalence.ys"

cd "$work"
status=0
yosys -q -l equivalence.log equivalence.ys > /dev/null 2>&1 || status=$?
if grep -q 'Induction step proven: SUCCESS!' equivalence.log && [ $status -eq 0 ]; then
  echo "MUTANT PROOF PASS $mutant: equivalent at every output of the cut, induction length 1"
  exit 0
fi
if grep -q 'model found for base case: FAIL!' equivalence.log; then
  echo "MUTANT PROOF FAIL $mutant: an output of the cut differs from reset"
else
  echo "MUTANT PROOF FAIL $mutant: the proof did not complete (yosys status $status)"
fi
exit 1
