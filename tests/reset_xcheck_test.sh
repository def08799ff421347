#!/bin/bash
# The reset check must fail on a copy of the report FIFO whose output valid
# has lost its reset, and name that output.
set -u
cd "$(dirname "$0")/.."

work=build/reset_xcheck_test
mkdir -p $work
sed '/^ *dba_report_valid <= 1'"'"'b0;$/d' rtl/report_fifo.sv > $work/report_fifo.sv
removed=$(( $(wc -l < rtl/report_fifo.sv) - $(wc -l < $work/report_fifo.sv) ))
if [ $removed -ne 1 ]; then
  echo "reset_xcheck_test: expected to remove one reset line from rtl/report_fifo.sv, removed $removed"
  echo "reset_xcheck_test: 0 passed, 1 failed"
  exit 1
fi

bash scripts/reset_xcheck.sh --replace $work/report_fifo.sv --out $work --cycles 300 > $work/check.log 2>&1
status=$?

passed=0
failed=0
if [ $status -eq 0 ]; then
  echo "reset_xcheck_test: the check passed a report FIFO without its valid reset"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
for scenario in both core axi; do
  if grep -Eq "^reset_xcheck $scenario: dba_report_valid +[1-9]" $work/check.log; then
    passed=$((passed + 1))
  else
    echo "reset_xcheck_test: $scenario did not report dba_report_valid unknown, see $work/check.log"
    failed=$((failed + 1))
  fi
done

echo "reset_xcheck_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
