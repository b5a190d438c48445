#!/bin/sh
# Pin access of the map macro upright and turned
# Upright with the kit's abstract must find access for every pin; each turned
# case prints how many pins have none.

here=$(cd "$(dirname "$0")" && pwd)
work=${ACCESS_WORK:?ACCESS_WORK is not set}
pnr=${PNR_EXE:?PNR_EXE is not set}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/fakeram7_2048x39.lef
mkdir -p "$work"
python3 "$here/../../../scripts/turned_macro_lef.py" "$kit" "$work/fakeram7_2048x39_opened.lef" --margin 0.12 --depth 0.1 || exit 1

status=0
for case in "R0 $kit" "R270 $kit" "MYR90 $kit" "R270 $work/fakeram7_2048x39_opened.lef" "MYR90 $work/fakeram7_2048x39_opened.lef"; do
  set -- $case
  log="$work/access_$1_$(basename "$2" .lef).log"
  ACCESS_ORIENT=$1 ACCESS_LEF=$2 "$pnr" -no_splash -exit "$here/pin_access.tcl" > "$log" 2>&1
  points=$(sed -n 's/.*#access points *= *\([0-9]*\).*/\1/p' "$log" | tail -1)
  missing=$(sed -n 's/.* \([0-9]*\) pins have none.*/\1/p' "$log" | tail -1)
  if [ -z "$points" ]; then
    echo "FAIL    $1 $(basename "$2"): no access count in $log"
    status=1
    continue
  fi
  echo "        $1 $(basename "$2"): $points access points, ${missing:-0} of 184 pins without one"
  if [ "$1" = R0 ] && [ -n "$missing" ]; then
    echo "FAIL    the upright macro must be reachable"
    status=1
  fi
done
exit $status
