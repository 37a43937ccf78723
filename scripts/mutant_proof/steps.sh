# ----------------------------------------------------------------------------
# steps.sh
# Yosys proof steps shared by the mutant proofs
# ----------------------------------------------------------------------------

# A step holds only when its log has the success line and Yosys ended
# without error, so a crash or an undecided proof never passes.
prove() {
  local script=$1
  local success=$2
  yosys_status=0
  yosys -q -l "${script%.ys}.log" "$script" > /dev/null 2>&1 || yosys_status=$?
  grep -q "$success" "${script%.ys}.log" && [ "$yosys_status" -eq 0 ]
}

fail() {
  echo "MUTANT PROOF FAIL $label: $1"
  exit 1
}
