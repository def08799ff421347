#!/bin/bash
# The scan shift check must pass a small stitched netlist and fail the same
# netlist with two chain connections swapped, with its clock gate open only
# by a data input, with a flip-flop left out of the chain file, or with a
# bracketed name written without its brackets.
set -u
cd "$(dirname "$0")/.."

work=build/scan_shift_test
mkdir -p $work
if ! python3 tests/cases/scan_shift/generate.py $work > $work/generate.log 2>&1; then
  echo "scan_shift_test: could not write the small netlists, see $work/generate.log"
  echo "scan_shift_test: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# run NAME NETLIST CHAINS EXPECTED_STATUS PATTERN
run() {
  python3 scripts/scan_shift.py --netlist $work/$2 --chains $work/$3 --out $work/$1 > $work/$1.log 2>&1
  status=$?
  if [ $(( status != 0 )) -ne $4 ]; then
    echo "scan_shift_test: $1 exited with $status, see $work/$1.log"
    failed=$((failed + 1))
  elif ! grep -q "$5" $work/$1.log; then
    echo "scan_shift_test: $1 did not report '$5', see $work/$1.log"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

run stitched stitched.v chains.txt 0 "^scan_shift: passed"
run swapped swapped.v chains.txt 1 "3 clk *6  FAIL, pattern out after 5 clocks"
run gate_enable gate_enable.v chains.txt 1 "clock gate clk_gate (sky130_fd_sc_hd__sdlclkp_1) is not held open by scan_en (its test enable comes from brx_valid), above 18 flip-flops"
run unlisted stitched.v chains_unlisted.txt 1 "chain5_flop7 (sky130_fd_sc_hd__sdfxtp_1) is in no chain"
run renamed stitched.v chains_renamed.txt 1 "chain4_word\[2\] (sky130_fd_sc_hd__sdfxtp_1) is in no chain"

echo "scan_shift_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
