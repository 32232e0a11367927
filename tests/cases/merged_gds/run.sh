#!/usr/bin/env bash
# Bad top layouts for flow/handoff/merged_gds.py, made by make_cases.py: the slice left empty as
# its abstract, placed three times, and short of one shape. good.gds must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
cases=tests/cases/merged_gds
out=${1:?usage: run.sh OUT_FOLDER}
$python $cases/make_cases.py $out || exit 1
failed=0

# $1 top layout, $2 exit status wanted, $3 text wanted in the output
expect() {
  local output status
  output=$($python flow/handoff/merged_gds.py --gds $out/$1 --top hgs_top --block hgs_slice $out/hgs_slice.gds 4 2>&1)
  status=$?
  if [ $status -eq $2 ] && grep -qF -- "$3" <<< "$output"; then
    echo "as it must: $1 exits $status with '$3'"
  else
    echo "NOT as it must: $1 exits $status, wanted $2 with '$3':"
    echo "$output"
    failed=1
  fi
}

expect good.gds 0 'merged gds: hgs_slice placed 4 times in hgs_top, 0 instances and 3 shapes of its own'
expect abstract.gds 1 'have no layout, such as hgs_slice'
expect three_copies.gds 1 'hgs_top places hgs_slice 3 times, not 4'
expect missing_shape.gds 1 'layer 19/0: 2 shapes against 3'
exit $failed
