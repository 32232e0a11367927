#!/usr/bin/env bash
# Bad inputs for scripts/clock_budget.py: arrival tables made by make_cases.py, each off one
# target or unreadable, and a plan without its budget table. The table on the budget must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock_budget
out=build/targets/cases/clock_budget
mkdir -p $out
python3 $cases/make_cases.py $out || exit 1
failed=0

# $1 plan, $2 SS table, $3 exit status wanted, $4 text wanted in the output
expect() {
  local output status
  output=$(python3 scripts/clock_budget.py --plan $1 --ss $out/$2.tsv --ff $out/good_ff.tsv --stages cases \
    --table $out/table.rst 2>&1)
  status=$?
  if [ $status -eq $3 ] && grep -q -- "$4" <<< "$output"; then
    echo "as it must: $2 exits $status with '$4'"
  else
    echo "NOT as it must: $2 exits $status, wanted $3 with '$4':"
    echo "$output"
    failed=1
  fi
}

expect doc/plan.rst good_ss 0 'PASS clock budget u_slice1 pin: arrival at the clock pin 330.0 ps'
expect doc/plan.rst late_pin 1 'FAIL clock budget u_slice1 pin: arrival at the clock pin 350.0 ps at SS, budget 330 ps, +20.0 ps'
expect doc/plan.rst skew 1 'FAIL clock skew u_slice2 SS: 85.0 ps'
expect doc/plan.rst skew 1 'FAIL clock insertion SS: latest of 37 flops and register file clock pins 660.0 ps'
expect doc/plan.rst station 1 'FAIL clock port registers u_slice3 SS: .* port station 35.0 ps'
expect doc/plan.rst unparsed 1 'unparsed line'
expect doc/plan.rst no_register_files 1 'no register file clock pins of u_slice3'
expect $cases/plan_no_table.rst good_ss 1 'no budget table in the Clock section'
exit $failed
