#!/usr/bin/env bash
# Bad inputs for scripts/clock_budget.py: arrival tables made by make_cases.py, each off one
# target or unreadable, a plan without its budget table, and pending lists that hold one key
# each. The table on the budget must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock_budget
out=${1:-build/targets/cases/clock_budget}
mkdir -p $out
python3 $cases/make_cases.py $out || exit 1
failed=0

# $1 plan, $2 SS table, $3 exit status wanted, $4 text wanted in the output, $5 pending list if any
expect() {
  local output status
  output=$(python3 scripts/clock_budget.py --plan $1 --ss $out/$2.tsv --ff $out/good_ff.tsv --stages cases \
    --table $out/table.rst ${5:+--pending $5} 2>&1)
  status=$?
  if [ $status -eq $3 ] && grep -q -- "$4" <<< "$output"; then
    echo "as it must: $2 ${5:+with $(basename $5) }exits $status with '$4'"
  else
    echo "NOT as it must: $2 ${5:+with $(basename $5) }exits $status, wanted $3 with '$4':"
    echo "$output"
    failed=1
  fi
}

expect doc/plan.rst good_ss 0 'PASS clock budget u_slice1 pin: arrival at the clock pin 330.0 ps'
expect doc/plan.rst late_pin 1 'FAIL clock budget u_slice1 pin: arrival at the clock pin 350.0 ps at SS, budget 330 ps, +20.0 ps'
expect doc/plan.rst skew 1 'FAIL clock skew u_slice2 SS: 85.0 ps'
expect doc/plan.rst skew 1 'FAIL clock insertion SS: latest of 37 flops and register file clock pins 660.0 ps'
expect doc/plan.rst station 1 'FAIL clock port registers u_slice3 SS: .* port station 35.0 ps'
expect doc/plan.rst station 1 'port_register_offset: 25 ps working target at the port registers, 1 of 8 missed$'
expect doc/plan.rst unparsed 2 'unparsed line'
expect doc/plan.rst no_register_files 2 'no register file clock pins of u_slice3'
expect $cases/plan_no_table.rst good_ss 2 'no budget table in the Clock section'

# Each pending row passes the misses of its own key and no other, and never a run that stopped.
expect doc/plan.rst station 0 'port_register_offset: .* 1 of 8 missed, listed in' $cases/pending_working
expect doc/plan.rst station 1 'port_register_offset: .* 1 of 8 missed, not listed in' $cases/pending_limits
expect doc/plan.rst skew 1 'clock_budget: budget and limits, 2 of 31 missed, not listed in' $cases/pending_working
expect doc/plan.rst late_pin 1 'clock_budget: budget and limits, 3 of 31 missed, not listed in' $cases/pending_working
expect doc/plan.rst skew 0 'clock_budget: budget and limits, 2 of 31 missed, listed in' $cases/pending_limits
expect doc/plan.rst unparsed 2 'unparsed line' $cases/pending_working
expect doc/plan.rst station 2 'absent_pending is missing' $cases/absent_pending
exit $failed
