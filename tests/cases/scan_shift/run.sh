#!/usr/bin/env bash
# Bad copies of the routed slice netlist, each run through make scan-sim-slice as the real
# netlist is. The netlist itself must pass, so that the failures are seen to come from the
# changes alone.
set -uo pipefail
cd "$(dirname "$0")/../../.."
good=${1:?usage: run.sh SLICE_NETLIST OUT_FOLDER}
out=${2:?usage: run.sh SLICE_NETLIST OUT_FOLDER}
mkdir -p "$out"
python3 tests/cases/scan_shift/make_cases.py "$good" "$out" || exit 1
failed=0

# $1 case, $2 netlist, $3 exit status wanted, $4 text wanted in the output
expect() {
  local output status
  output=$(${MAKE:-make} --no-print-directory scan-sim-slice SCAN_SLICE_NETLIST="$2" CHECKS="$out/$1" \
    SCAN_CELLS="$out/cells.v" 2>&1)
  status=$?
  if [ $status -eq $3 ] && grep -qF -- "$4" <<< "$output"; then
    echo "as it must: $1 exits $status with '$4'"
  else
    echo "NOT as it must: $1 exits $status, wanted $3 with '$4':"
    echo "$output" | tail -n 20
    failed=1
  fi
}

expect good "$good" 0 "SCAN PASS"
expect cut_link "$out/cut_link.v" 2 "leads to nothing"
expect plain_flop "$out/plain_flop.v" 2 "1 flops are not scan flops"
expect gate_off "$out/gate_off.v" 2 "wrong, first at bit"
expect cut_short "$out/cut_short.v" 2 "the netlist could not be read: it ends inside a module"
expect absent "$out/absent.v" 2 "No rule to make target"
exit $failed
