#!/usr/bin/env bash
# Bad run reports for scripts/flat_timing_report.py: negative setup, negative hold, a loaded
# driver without parasitics, an unparsed line and a missing list of failing endpoints, and
# pending lists that name one target or another. good.txt must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_timing
out=${1:-build/targets/cases/flat_timing}
mkdir -p $out
failed=0

# $1 reports, $2 exit status wanted, $3 text wanted in the output, $4 pending list if any
expect() {
  local output status reports
  reports=$(for report in $1; do echo $cases/$report; done)
  output=$(python3 scripts/flat_timing_report.py --stages 'cases' --table $out/table.rst $reports \
    ${4:+--pending $cases/$4} 2>&1)
  status=$?
  if [ $status -eq $2 ] && grep -q -- "$3" <<< "$output"; then
    echo "as it must: $1 ${4:+with $4 }exits $status with '$3'"
  else
    echo "NOT as it must: $1 ${4:+with $4 }exits $status, wanted $2 with '$3':"
    echo "$output"
    failed=1
  fi
}

expect good.txt 0 'PASS flat setup func SS: WNS +12.4 ps'
expect setup.txt 1 'FAIL flat setup func SS: WNS -12.0 ps, TNS -30.5 ps, failing endpoints 2 (top 1, u_slice1 1)'
expect setup.txt 1 'flat_setup_func_ss: setup in func mode at SS, 1 of 1 missed$'
expect hold.txt 1 'FAIL flat hold shift FF: WNS -13.7 ps, TNS -20.1 ps, failing endpoints 2 (top 2)'
expect unannotated.txt 2 'FAIL flat parasitics func FF: 3 loaded drivers'
expect unparsed.txt 2 'unparsed line: worst slack max 12.4 ps'
expect no_ends.txt 2 'no_ends_hold_ends.txt is missing'
expect 'good.txt setup.txt' 2 'a second run of func SS'

# A pending row passes the miss of the one target that its key names, and never a run that
# stopped. A row of a judged run's key whose target is met is stale and fails.
expect setup.txt 0 'flat_setup_func_ss: .* 1 of 1 missed, listed in' pending_setup
expect setup.txt 1 'flat_setup_func_ss: .* 1 of 1 missed, not listed in' pending_hold
expect setup.txt 1 'flat_setup_func_ss: .* 1 of 1 missed, not listed in' pending_setup_ff
expect hold.txt 0 'flat_hold_shift_ff: .* 1 of 1 missed, listed in' pending_hold
expect hold.txt 1 'flat_hold_shift_ff: .* 1 of 1 missed, not listed in' pending_setup
expect 'setup.txt hold.txt' 0 'flat_hold_shift_ff: .* 1 of 1 missed, listed in' pending_both
expect 'setup.txt hold.txt' 1 'flat_hold_shift_ff: .* 1 of 1 missed, not listed in' pending_setup
expect good.txt 1 'flat_setup_func_ss: .* 0 of 1 missed, stale row in' pending_setup
expect good.txt 0 'flat_hold_func_ss: .* 0 of 1 missed$' pending_hold
expect setup.txt 1 'flat_setup_func_ss: .* 1 of 1 missed, not listed in' pending_old_key
expect unannotated.txt 2 'loaded drivers without parasitics in func FF' pending_all
expect unparsed.txt 2 'unparsed line: worst slack max 12.4 ps' pending_all
expect no_ends.txt 2 'no_ends_hold_ends.txt is missing' pending_all
expect setup.txt 2 'absent_pending is missing' absent_pending
exit $failed
