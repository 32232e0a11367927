#!/usr/bin/env bash
# Bad inputs for scripts/clock_budget.py: arrival tables made by make_cases.py, each off one
# target or unreadable, a plan without its budget table, and pending lists that name some of the
# targets that a table misses. The table on the budget must pass.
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
expect doc/plan.rst skew 1 'clock_insertion: 650 ps from the corner pin to any flop or register file clock pin, 1 of 1 missed$'
expect doc/plan.rst station 1 'FAIL clock port registers u_slice3 SS: .* port station 35.0 ps'
expect doc/plan.rst station 1 'port_register_offset: 25 ps working target at the port registers, 1 of 8 missed$'
expect doc/plan.rst unparsed 2 'unparsed line'
expect doc/plan.rst no_register_files 2 'no register file clock pins of u_slice3'
expect $cases/plan_no_table.rst good_ss 2 'no budget table in the Clock section'

# A pending row passes the misses of the one target that its key names, and never a run that
# stopped. A row of this check's key whose target is met is stale and fails.
expect doc/plan.rst station 0 'port_register_offset: .* 1 of 8 missed, listed in' $cases/pending_working
expect doc/plan.rst station 1 'port_register_offset: .* 1 of 8 missed, not listed in' $cases/pending_skew
expect doc/plan.rst skew 0 'clock_slice_skew: 60 ps of skew in a slice, 1 of 8 missed, listed in' $cases/pending_skew
expect doc/plan.rst skew 0 'clock_insertion: 650 ps .*, 1 of 1 missed, listed in' $cases/pending_skew
expect doc/plan.rst skew 1 'clock_slice_skew: .* 1 of 8 missed, not listed in' $cases/pending_insertion
expect doc/plan.rst skew 1 'clock_insertion: .* 1 of 1 missed, not listed in' $cases/pending_slice_skew
expect doc/plan.rst skew 1 'clock_insertion: .* 1 of 1 missed, not listed in' $cases/pending_working
expect doc/plan.rst late_pin 0 'clock_budget_pin: .* 1 of 4 missed, listed in' $cases/pending_late_pin
expect doc/plan.rst late_pin 1 'clock_budget_pin: .* 1 of 4 missed, not listed in' $cases/pending_slice_insertion
expect doc/plan.rst late_pin 1 'clock_budget_flops: .* 1 of 4 missed, not listed in' $cases/pending_working
expect doc/plan.rst good_ss 1 'port_register_offset: .* 0 of 8 missed, stale row in' $cases/pending_working
expect doc/plan.rst good_ss 1 'clock_slice_skew: .* 0 of 8 missed, stale row in' $cases/pending_skew
expect doc/plan.rst good_ss 0 'clock_unit_skew: .* 0 of 2 missed$' $cases/pending_foreign
expect doc/plan.rst unparsed 2 'unparsed line' $cases/pending_skew
expect doc/plan.rst station 2 'absent_pending is missing' $cases/absent_pending

# The key that once held the budget and every limit waives none of them.
expect doc/plan.rst skew 1 'FAIL clock skew u_slice2 SS: 85.0 ps' $cases/pending_old_key
expect doc/plan.rst skew 1 'clock_slice_skew: .* not listed in' $cases/pending_old_key
expect doc/plan.rst late_pin 1 'FAIL clock budget u_slice1 pin: arrival at the clock pin 350.0 ps' $cases/pending_old_key
expect doc/plan.rst late_pin 1 'clock_budget_pin: .* not listed in' $cases/pending_old_key
expect doc/plan.rst good_ss 0 'clock_budget_pin: .* 0 of 4 missed$' $cases/pending_old_key
# The project's own list, as it stands for the layout in the tree, passes neither table.
expect doc/plan.rst skew 1 'clock_slice_skew: .* not listed in' signoff/pending
expect doc/plan.rst late_pin 1 'clock_budget_pin: .* not listed in' signoff/pending
exit $failed
