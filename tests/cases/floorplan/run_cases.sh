#!/bin/sh
# Floorplan check cases
# The clean case must pass and every other case must fail.

here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check_floorplan.py
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
logs=$(mktemp -d)
status=0

for case_dir in "$here"/*/; do
  name=$(basename "$case_dir")
  python3 "$check" --def "$case_dir/placed.def" --config "$case_dir/config.mk" --lef-dir "$lef_dir" \
    > "$logs/$name.log" 2>&1
  result=$?
  failed=$(grep '^FAIL' "$logs/$name.log" | cut -c7- | tr -s ' ' | cut -d' ' -f1 | tr '\n' ' ')
  if [ "$name" = clean ]; then
    expected=0
  else
    expected=1
  fi
  if [ $result -eq $expected ] && { [ $expected -eq 0 ] || [ -n "$failed" ]; }; then
    echo "ok      $name ${failed:+(fails: $failed)}"
  else
    echo "WRONG   $name: exit $result"
    cat "$logs/$name.log"
    status=1
  fi
done
rm -rf "$logs"
exit $status
