#!/usr/bin/env bash
# Bad copies of a hand-off constraints file of the top, each read by the check on the routed top
# through make check-handoff-sdc-file. The file itself must pass, so that the failures are seen
# to come from the changes alone.
set -uo pipefail
cd "$(dirname "$0")/../../.."
good=${1:?usage: run.sh HANDOFF_SDC OUT_FOLDER}
out=${2:?usage: run.sh HANDOFF_SDC OUT_FOLDER}
name=$(basename "$good")
failed=0

# $1 case, then the lines of the case's file on stdin
make_case() {
  mkdir -p "$out/$1"
  cat > "$out/$1/$name"
}

# $1 case, $2 exit status wanted, $3 text wanted in the output
expect() {
  local output status
  output=$(${MAKE:-make} --no-print-directory check-handoff-sdc-file HANDOFF_CHECK_SDC="$out/$1/$name" \
    HANDOFF_LOGS="$out/$1" 2>&1)
  status=$?
  if [ $status -eq $2 ] && grep -qF -- "$3" <<< "$output"; then
    echo "as it must: $1 exits $status with '$3'"
  else
    echo "NOT as it must: $1 exits $status, wanted $2 with '$3':"
    echo "$output" | tail -n 20
    failed=1
  fi
}

make_case good < "$good"
sed 's/{trv0_valid\[3\]}/{trv0_vaild[3]}/' "$good" | make_case misspelt_port
sed 's/{u_regs\.copy_req\$_SDFFE_PP0P_}/{u_regs.copy_request$_SDFFE_PP0P_}/' "$good" | make_case misspelt_cell
{ cat "$good"; echo 'set_input_delay 5 -clock [get_clocks {core_clk}] -max [get_ports {trv0_valid[3]'; } \
  | make_case unparsed
{ echo 'source /opt/signoff/sdc.tcl'; cat "$good"; } | make_case sourced
mkdir -p "$out/absent" && rm -f "$out/absent/$name"

expect good 0 "PASS handoff sdc"
expect misspelt_port 2 "port 'trv0_vaild[3]' not found"
expect misspelt_cell 2 "instance 'u_regs.copy_request\$_SDFFE_PP0P_' not found"
expect unparsed 2 "read_sdc stopped"
expect sourced 2 "line 1 sources another file: source /opt/signoff/sdc.tcl"
expect absent 2 "cannot read the constraints"

# A session that ends inside the constraints, as a crash would leave it: the good case's log cut
# after its mark, judged alone.
sed '/^handoff sdc check: reading /q' "$out/good/check_${name%.sdc}.log" > "$out/crash.log"
output=$(python3 scripts/check_handoff_sdc.py --sdc "$out/good/$name" --log "$out/crash.log" --name crash 2>&1)
status=$?
if [ $status -eq 1 ] && grep -qF "the timer stopped inside the constraints" <<< "$output"; then
  echo "as it must: crash exits 1 with 'the timer stopped inside the constraints'"
else
  echo "NOT as it must: crash exits $status: $output"
  failed=1
fi
exit $failed
