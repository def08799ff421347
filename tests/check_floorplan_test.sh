#!/bin/bash
# The floorplan check must fail on a damaged copy of the placed database, and
# name every damage in tests/cases/floorplan_bad.
set -u
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/results/sky130hd/mpcp/base}
case_dir=tests/cases/floorplan_bad
work=$results/../../../../check_floorplan_test
mkdir -p $work

if ! ODB_IN=$results/3_3_place_gp.odb ODB_OUT=$work/damaged.odb \
    openroad -no_init -no_splash -exit $case_dir/damage.tcl > $work/damage.log 2>&1; then
  echo "check_floorplan_test: could not damage $results/3_3_place_gp.odb, see $work/damage.log"
  exit 1
fi

openroad -python -no_splash -exit scripts/check_floorplan.py --odb $work/damaged.odb \
  --synth $results/1_synth.odb --outline $case_dir/outline.mk --config $case_dir/config.mk --global-placement \
  > $work/check.log 2>&1
status=$?

passed=0
failed=0
if [ $status -eq 0 ]; then
  echo "check_floorplan_test: the check passed a damaged floorplan"
  failed=$((failed + 1))
fi
while read -r check; do
  if grep -q "^FAIL $check:" $work/check.log; then
    passed=$((passed + 1))
  else
    echo "check_floorplan_test: the check did not report '$check'"
    failed=$((failed + 1))
  fi
done < $case_dir/expected

echo "check_floorplan_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
