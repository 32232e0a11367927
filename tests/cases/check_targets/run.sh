#!/usr/bin/env bash
# Bad inputs for scripts/check_targets.py: small layouts of ASAP7 cells, each off one target or
# unreadable, and floorplan reports with a wide channel or none. good.def must pass, so that the
# failures are seen to come from the bad items alone.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/check_targets
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lefs="$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
libs=$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
failed=0

# $1 level, $2 DEF, $3 floorplan report or '', $4 exit status wanted, $5 text wanted in the output
expect() {
  local output status
  output=$(python3 scripts/check_targets.py --level $1 --def $cases/$2 --lef $lefs --liberty $libs \
    ${3:+--floorplan-report $cases/$3} 2>&1)
  status=$?
  if [ $status -eq $4 ] && grep -q -- "$5" <<< "$output"; then
    echo "as it must: $1 $2 ${3:-} exits $status with '$5'"
  else
    echo "NOT as it must: $1 $2 ${3:-} exits $status, wanted $4 with '$5':"
    echo "$output"
    failed=1
  fi
}

expect slice good.def '' 0 'PASS slice utilization: 63.0%'
expect slice slvt.def '' 1 'FAIL slice slvt: 53.8%'
expect slice hold.def '' 1 'FAIL slice hold_buffers'
expect slice port_hold.def '' 1 'FAIL slice hold_buffers'
expect slice utilization.def '' 1 'FAIL slice utilization: 52.5%'
expect slice count.def '' 1 'COMPONENTS says 20, 19 read'
expect slice unparsed.def '' 1 'unparsed component: - u_broken'
expect slice absent.def '' 1 'cannot read'
expect top good.def floorplan_good.txt 0 'PASS top channel_widths'
expect top good.def floorplan_wide.txt 1 'FAIL top channel_widths: 12.960'
expect top good.def floorplan_missing.txt 1 '0 lines on the channel widths'
exit $failed
