#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# square_sum.sh
# Proof for the error sum bit held at 1
# ----------------------------------------------------------------------------

# SUM_BIT is the bit of square_sum_q that is read as 1, 34 by default. Bit 33
# of the tree is constant as well, but bit 32 varies, so SUM_BIT=32 must make
# the proof fail. RTL_DIR names another copy of the RTL.
set -euo pipefail

work=$1
bit=${SUM_BIT:-34}
label="square_sum bit $bit"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mutant_proof
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)

rm -rf "$work"
mkdir -p "$work"
cp "$rtl/evm_error.sv" "$here/square_sum_check.sv" "$work/"

# error unit reading the bit as 1
sed -e 's/^module evm_error /module evm_error_mutant /' \
    -e "s/+ square_sum_q +/+ (square_sum_q | (WIDTH'(1) << $bit)) +/" \
  "$rtl/evm_error.sv" > "$work/evm_error_mutant.sv"
if [ "$(diff "$rtl/evm_error.sv" "$work/evm_error_mutant.sv" | grep -c '^>')" -ne 2 ]; then
  echo "MUTANT PROOF FAIL $label: the sum update was not found in $rtl/evm_error.sv"
  exit 1
fi

cd "$work"

# ---------------------------------------------------------------- sum bit of the tree

# The registers need a time step in sat, though tree reads only the inputs.
cat > claim.ys <<EOF
read_slang evm_error.sv --top evm_error
proc
opt_clean
sat -verify -seq 1 -prove tree[$bit] 1 -show error_i,error_q evm_error
EOF

# ---------------------------------------------------------------- loaded register

# The first step is a reset from any power-up state, and the check holds
# from the second step on.
cat > invariant.ys <<EOF
read_slang -D SUM_BIT=$bit evm_error.sv square_sum_check.sv --top evm_error
proc
flatten
opt_clean
async2sync
chformal -lower
dffunmap
sat -verify -tempinduct -prove-asserts -set-at 1 reset_n 0 -seq 1 -maxsteps 4 evm_error
EOF

# ---------------------------------------------------------------- next state of both copies

{
  echo "read_slang -D SUM_BIT=$bit evm_error.sv evm_error_mutant.sv square_sum_check.sv --top evm_error --top evm_error_mutant"
  sed 's/UNIT/evm_error/g' "$here/correspondence.ys"
  echo "sat -verify -prove trigger 0 -set-assumes miter"
} > correspondence.ys

# ---------------------------------------------------------------- proofs

source "$here/steps.sh"

if ! prove claim.ys 'SAT proof finished - no model found: SUCCESS!'; then
  if grep -q 'SAT proof finished - model found: FAIL!' claim.log; then
    error_i=$(awk '$1 == "1" && $2 == "\\error_i" { print $4 }' claim.log)
    error_q=$(awk '$1 == "1" && $2 == "\\error_q" { print $4 }' claim.log)
    fail "tree bit $bit is 0 for error_i 0x$error_i and error_q 0x$error_q"
  fi
  fail "the tree proof did not complete (yosys status $yosys_status)"
fi

if ! prove invariant.ys 'Induction step proven: SUCCESS!'; then
  grep -q 'model found for base case: FAIL!' invariant.log &&
    fail "a counted product leaves bit $bit at 0 after reset"
  fail "the register proof did not complete (yosys status $yosys_status)"
fi

if ! prove correspondence.ys 'SAT proof finished - no model found: SUCCESS!'; then
  grep -q 'SAT proof finished - model found: FAIL!' correspondence.log &&
    fail "a next state or output of the error unit differs"
  fail "the equivalence proof did not complete (yosys status $yosys_status)"
fi

echo "MUTANT PROOF PASS $label: tree bit $bit is 1 for every error_i and error_q, every counted sum holds it, and every next state and output is equal"
