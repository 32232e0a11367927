#!/usr/bin/env bash
# Bad inputs for scripts/check_targets.py: small layouts of ASAP7 cells, each off one target or
# unreadable, floorplan reports with a wide channel or none, and pending lists that name one
# target or another. good.def must pass, so that the failures are seen to come from the bad
# items alone.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/check_targets
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lefs="$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
libs=$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
failed=0

# $1 level, $2 DEF, $3 floorplan report or '', $4 exit status wanted, $5 text wanted in the output,
# $6 pending list if any
expect() {
  local output status
  output=$(python3 scripts/check_targets.py --level $1 --def $cases/$2 --lef $lefs --liberty $libs \
    ${3:+--floorplan-report $cases/$3} ${6:+--pending $cases/$6} 2>&1)
  status=$?
  if [ $status -eq $4 ] && grep -q -- "$5" <<< "$output"; then
    echo "as it must: $1 $2 ${3:-}${6:+ with $6} exits $status with '$5'"
  else
    echo "NOT as it must: $1 $2 ${3:-}${6:+ with $6} exits $status, wanted $4 with '$5':"
    echo "$output"
    failed=1
  fi
}

expect slice good.def '' 0 'PASS slice utilization: 63.0%'
expect slice slvt.def '' 1 'FAIL slice slvt: 53.8%'
expect slice slvt.def '' 1 'slice_slvt_share: SLVT at most 32% of cells, 1 of 1 missed$'
expect slice hold.def '' 1 'FAIL slice hold_buffers'
expect slice port_hold.def '' 1 'FAIL slice hold_buffers'
expect slice utilization.def '' 1 'FAIL slice utilization: 52.5%'
expect slice count.def '' 2 'COMPONENTS says 20, 19 read'
expect slice unparsed.def '' 2 'unparsed component: - u_broken'
expect slice absent.def '' 2 'cannot read'
expect top good.def floorplan_good.txt 0 'PASS top channel_widths'
expect top good.def floorplan_wide.txt 1 'FAIL top channel_widths: 12.960'
expect top good.def floorplan_missing.txt 2 '0 lines on the channel widths'

# A pending row passes the miss of the one target that its key names, and never a run that
# stopped. A row of the level's key whose target is met is stale and fails.
expect slice slvt.def '' 0 'slice_slvt_share: .* 1 of 1 missed, listed in' pending_slvt
expect slice slvt.def '' 1 'slice_slvt_share: .* 1 of 1 missed, not listed in' pending_hold
expect slice hold.def '' 0 'slice_hold_buffers: .* 1 of 1 missed, listed in' pending_hold
expect slice hold.def '' 1 'slice_hold_buffers: .* 1 of 1 missed, not listed in' pending_slvt
expect slice port_hold.def '' 0 'slice_hold_buffers: .* 1 of 1 missed, listed in' pending_hold
expect slice utilization.def '' 0 'slice_utilization: .* 1 of 1 missed, listed in' pending_utilization
expect slice utilization.def '' 1 'slice_utilization: .* 1 of 1 missed, not listed in' pending_hold
expect top good.def floorplan_wide.txt 0 'top_channel_widths: .* 1 of 1 missed, listed in' pending_channels
expect top good.def floorplan_wide.txt 1 'top_channel_widths: .* 1 of 1 missed, not listed in' pending_top_hold
expect slice good.def '' 1 'slice_slvt_share: .* 0 of 1 missed, stale row in' pending_slvt
expect top good.def floorplan_good.txt 1 'top_hold_buffers: .* 0 of 1 missed, stale row in' pending_top_hold
expect slice good.def '' 0 'slice_utilization: .* 0 of 1 missed$' pending_channels
expect slice slvt.def '' 1 'slice_slvt_share: .* not listed in' pending_old_keys
expect top good.def floorplan_wide.txt 1 'top_channel_widths: .* not listed in' pending_old_keys
expect slice count.def '' 2 'COMPONENTS says 20, 19 read' pending_all
expect slice unparsed.def '' 2 'unparsed component: - u_broken' pending_all
expect slice absent.def '' 2 'cannot read' pending_all
expect top good.def floorplan_missing.txt 2 '0 lines on the channel widths' pending_all
expect slice slvt.def '' 2 'cannot read tests/cases/check_targets/absent_pending' absent_pending
exit $failed
