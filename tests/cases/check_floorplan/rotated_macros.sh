#!/usr/bin/env bash
# Bad inputs for scripts/check_floorplan.py: the placed top with slice 2 turned upright (R0
# instead of MX), and the placed slice with one SRAM macro turned by 90 degrees. The check must
# fail on exactly those items.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/top/cases
mkdir -p $out

sed -E 's/^(    - u_slice2 hgs_slice \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \)) FS ;/\1 N ;/' \
  build/top/3_place.def > $out/rotated_slice.def
line=$(grep -n -m1 -E '^    - \S+ fakeregfile_128x64 \+' build/slice/3_place.def | cut -d: -f1)
sed -E "${line}s/ (N|FN) ;$/ E ;/" build/slice/3_place.def > $out/rotated_macro.def

status=0
python3 scripts/check_floorplan.py --top-def $out/rotated_slice.def --top-plan build/top/2_floorplan/floorplan.json \
  --slice-def $out/rotated_macro.def --slice-lef build/slice/views/hgs_slice.lef > $out/rotated.log || status=$?
grep -E '^FAIL' $out/rotated.log
if [ $status -ne 1 ] || ! grep -q '^FAIL top slice orientation' $out/rotated.log \
    || ! grep -q '^FAIL slice macro orientation' $out/rotated.log; then
  echo "rotated macros: the check did not fail as it must"
  exit 1
fi
echo "rotated macros: the check failed as it must"
