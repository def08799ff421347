#!/bin/bash
# The clock balance check must pass a small two-clock design with built
# trees, and fail it with the axi_aclk tree 300 ps late or with no tree.
set -u
cd "$(dirname "$0")/.."

case_dir=tests/cases/clock_balance
work=build/clock_balance_test
mkdir -p $work
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# SMALL DATABASE
yosys -q -l $work/synth.log -p "read_verilog $case_dir/two_clocks.v; synth -top two_clocks -flatten; \
  dfflibmap -liberty $liberty; abc -liberty $liberty; opt_clean; write_verilog -noattr $work/two_clocks.v" \
  > /dev/null 2>&1
if ! NETLIST=$work/two_clocks.v ODB=$work/two_clocks.odb PLACED_ODB=$work/placed.odb \
    openroad -no_init -no_splash -threads 4 -exit $case_dir/build.tcl > $work/build.log 2>&1; then
  echo "clock_balance_test: could not build the small database, see $work/build.log"
  echo "clock_balance_test: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# run NAME DATABASE SDC EXPECTED_STATUS PATTERN, at both corners
run() {
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    ODB=$work/$2 CORNER=$corner SDC="$3" openroad -no_init -no_splash -exit scripts/clock_balance.tcl \
      > $work/$1.$corner.log 2>&1
    status=$?
    if [ $(( status != 0 )) -ne $4 ]; then
      echo "clock_balance_test: $1 at $corner exited with $status, see $work/$1.$corner.log"
      failed=$((failed + 1))
    elif ! grep -q "$5" $work/$1.$corner.log; then
      echo "clock_balance_test: $1 at $corner did not report '$5', see $work/$1.$corner.log"
      failed=$((failed + 1))
    else
      passed=$((passed + 1))
    fi
  done
}

run built two_clocks.odb $case_dir/two_clocks.sdc 0 "clock_balance: pass at"
run late two_clocks.odb "$case_dir/two_clocks.sdc $case_dir/late_axi.sdc" 1 "clock_balance: FAIL at"
run untreed placed.odb $case_dir/two_clocks.sdc 1 "FAIL, no clock tree"

echo "clock_balance_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
