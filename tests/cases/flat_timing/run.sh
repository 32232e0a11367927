#!/usr/bin/env bash
# Bad run reports for scripts/flat_timing_report.py: negative setup, negative hold, a loaded
# driver without parasitics, an unparsed line and a missing list of failing endpoints. good.txt
# must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_timing
out=build/targets/cases/flat_timing
mkdir -p $out
failed=0

# $1 report, $2 exit status wanted, $3 text wanted in the output
expect() {
  local output status
  output=$(python3 scripts/flat_timing_report.py --stages 'cases' --table $out/table.rst $cases/$1 2>&1)
  status=$?
  if [ $status -eq $2 ] && grep -q -- "$3" <<< "$output"; then
    echo "as it must: $1 exits $status with '$3'"
  else
    echo "NOT as it must: $1 exits $status, wanted $2 with '$3':"
    echo "$output"
    failed=1
  fi
}

expect good.txt 0 'PASS flat setup func SS: WNS +12.4 ps'
expect setup.txt 1 'FAIL flat setup func SS: WNS -12.0 ps, TNS -30.5 ps, failing endpoints 2 (top 1, u_slice1 1)'
expect hold.txt 1 'FAIL flat hold shift FF: WNS -13.7 ps, TNS -20.1 ps, failing endpoints 2 (top 2)'
expect unannotated.txt 1 'FAIL flat parasitics func FF: 3 loaded drivers'
expect unparsed.txt 1 'unparsed line: worst slack max 12.4 ps'
expect no_ends.txt 1 'no_ends_hold_ends.txt is missing'
exit $failed
