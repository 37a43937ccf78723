#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# square_sum.sh
# Proof for the error sum bit held at 1
# ----------------------------------------------------------------------------

# SUM_BIT is the bit of square_sum_q that is read as 1, 34 by default. Bit 33
# of the tree is constant as well, but bit 32 varies, so SUM_BIT=32 must make
# the proof fail. RTL_DIR names another copy of the RTL, such as the ECO's
# patched one.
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

# Two whole copies of the reduction tree are beyond the SAT solver. Each
# register is turned into an input that both copies share and an output for
# its next state, so the trees merge and only the changed read is left. Only
# register outputs keep their names, or each alias of a register would become
# an input of its own.
cat > correspondence.ys <<EOF
read_slang -D SUM_BIT=$bit evm_error.sv evm_error_mutant.sv square_sum_check.sv --top evm_error --top evm_error_mutant
proc
flatten evm_error evm_error_mutant
dffunmap
opt_clean
rename -hide w:* x:* %d t:\$dff %co:+[Q] w:* %i %d
opt_clean
expose -evert-dff evm_error evm_error_mutant
chformal -lower
chformal -assert2assume
miter -equiv -flatten -make_outputs evm_error evm_error_mutant miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 -set-assumes miter
EOF

# ---------------------------------------------------------------- proofs

status=0
yosys -q -l claim.log claim.ys > /dev/null 2>&1 || status=$?
if ! grep -q 'SAT proof finished - no model found: SUCCESS!' claim.log || [ $status -ne 0 ]; then
  if grep -q 'SAT proof finished - model found: FAIL!' claim.log; then
    error_i=$(awk '$1 == "1" && $2 == "\\error_i" { print $4 }' claim.log)
    error_q=$(awk '$1 == "1" && $2 == "\\error_q" { print $4 }' claim.log)
    echo "MUTANT PROOF FAIL $label: tree bit $bit is 0 for error_i 0x$error_i and error_q 0x$error_q"
  else
    echo "MUTANT PROOF FAIL $label: the tree proof did not complete (yosys status $status)"
  fi
  exit 1
fi

yosys -q -l invariant.log invariant.ys > /dev/null 2>&1 || status=$?
if ! grep -q 'Induction step proven: SUCCESS!' invariant.log || [ $status -ne 0 ]; then
  if grep -q 'model found for base case: FAIL!' invariant.log; then
    echo "MUTANT PROOF FAIL $label: a counted product leaves bit $bit at 0 after reset"
  else
    echo "MUTANT PROOF FAIL $label: the register proof did not complete (yosys status $status)"
  fi
  exit 1
fi

yosys -q -l correspondence.log correspondence.ys > /dev/null 2>&1 || status=$?
if ! grep -q 'SAT proof finished - no model found: SUCCESS!' correspondence.log || [ $status -ne 0 ]; then
  if grep -q 'SAT proof finished - model found: FAIL!' correspondence.log; then
    echo "MUTANT PROOF FAIL $label: a next state or output of the error unit differs"
  else
    echo "MUTANT PROOF FAIL $label: the equivalence proof did not complete (yosys status $status)"
  fi
  exit 1
fi

echo "MUTANT PROOF PASS $label: tree bit $bit is 1 for every error_i and error_q, every counted sum holds it, and every next state and output is equal"
