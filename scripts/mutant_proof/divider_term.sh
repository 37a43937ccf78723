#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# divider_term.sh
# Proof that the divider's carry-save mutant is equivalent
# ----------------------------------------------------------------------------

# The mutant drops bit 29 of c from a & c in the second-level carry-save of
# the divider's term. Bit 29 of a is bit 19 of the factor on a high byte, and
# bit 29 of c comes from factor bits 16 to 18, so only a factor of 589824
# (0x90000) or more can tell the two apart. The factor is a magnitude
# (16 bits) or the layer's reference energy.
#
# MAX_ENERGY bounds the reference energy of every layer at the divider's
# input, 393216 by default. That bound is assumed here and not proved from
# the chest. The chest restarts a layer's sum on subcarrier 0 of an RB and
# hands it over after subcarrier 11, adding ref_square_i and ref_square_q on
# each DMRS subcarrier. Both are squares of 8-bit signed reference parts, so
# the sum is at most 12 x 2 x 128^2 = 393216. MAX_ENERGY=589824 must make the
# proof fail. RTL_DIR names another copy of the RTL.
set -euo pipefail

work=$1
max_energy=${MAX_ENERGY:-393216}
label="divider_term energy $max_energy"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mutant_proof
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)

rm -rf "$work"
mkdir -p "$work"
cp "$rtl/evm_divider.sv" "$here/divider_bound.sv" "$work/"

# divider with the mutated carry
awk '
  /^module evm_divider \(/ {
    sub(/evm_divider/, "evm_divider_mutant")
  }
  /level2\[1:0\] = carry_save\(level1\[0\], level1\[1\], level1\[2\]\);/ {
    sub(/carry_save/, "carry_save_mutant")
  }
  { print }
  /^  endfunction$/ && !added {
    print ""
    print "  function automatic logic [1:0][35:0] carry_save_mutant("
    print "    input logic [35:0] a,"
    print "    input logic [35:0] b,"
    print "    input logic [35:0] c"
    print "  );"
    print "    carry_save_mutant[0] = a ^ b ^ c;"
    print "    carry_save_mutant[1] = ((a & b) | (a & {c[35:30], 1'"'"'b0, c[28:0]}) | (b & c)) << 1;"
    print "  endfunction"
    added = 1
  }
' "$rtl/evm_divider.sv" > "$work/evm_divider_mutant.sv"
if [ "$(diff "$rtl/evm_divider.sv" "$work/evm_divider_mutant.sv" | grep -c '^>')" -ne 11 ] ||
   [ "$(grep -c 'carry_save_mutant(level1' "$work/evm_divider_mutant.sv")" -ne 1 ]; then
  echo "MUTANT PROOF FAIL $label: the carry-save of the term was not found in $rtl/evm_divider.sv"
  exit 1
fi

cd "$work"

# ---------------------------------------------------------------- factor registers

# The first step is a reset from any power-up state, and the checks hold
# from the second step on.
cat > invariant.ys <<EOF
read_slang -D MAX_ENERGY=$max_energy evm_divider.sv divider_bound.sv --top evm_divider
proc
flatten
opt_clean
async2sync
chformal -lower
dffunmap
sat -verify -tempinduct -prove-asserts -set-assumes -set-at 1 reset_n 0 -seq 1 -maxsteps 4 evm_divider
EOF

# ---------------------------------------------------------------- next state of both copies

{
  echo "read_slang -D MAX_ENERGY=$max_energy evm_divider.sv evm_divider_mutant.sv divider_bound.sv --top evm_divider --top evm_divider_mutant"
  sed 's/UNIT/evm_divider/g' "$here/correspondence.ys"
  echo "sat -verify -prove trigger 0 -set-assumes -show in_operand_factor_q.q,in_operand_byte_q.q,in_operand_high_q.q miter"
} > correspondence.ys

# ---------------------------------------------------------------- proofs

source "$here/steps.sh"

if ! prove invariant.ys 'Induction step proven: SUCCESS!'; then
  grep -q 'model found for base case: FAIL!' invariant.log &&
    fail "a factor register exceeds $max_energy after reset"
  fail "the factor proof did not complete (yosys status $yosys_status)"
fi

if ! prove correspondence.ys 'SAT proof finished - no model found: SUCCESS!'; then
  if grep -q 'SAT proof finished - model found: FAIL!' correspondence.log; then
    factor=$(awk '$1 == "\\in_operand_factor_q.q" { print $3 }' correspondence.log)
    byte=$(awk '$1 == "\\in_operand_byte_q.q" { print $3 }' correspondence.log)
    fail "the term differs for operand_factor_q 0x$factor and operand_byte_q 0x$byte"
  fi
  fail "the equivalence proof did not complete (yosys status $yosys_status)"
fi

echo "MUTANT PROOF PASS $label: every next state and output is equal while each layer's reference energy is at most $max_energy"
