#!/bin/sh
# Clock report cases
# The clean case must pass, and every other case must fail for its reason.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
logs=$(mktemp -d)
status=0

for case_dir in "$here"/*/; do
  name=$(basename "$case_dir")
  expect=$(cat "$case_dir/expect")
  make --no-print-directory -C "$root" -f flow/flow.mk clock-report-case \
    CLOCK_CASE="${case_dir%/}" CLOCK_CASE_REPORT="$logs/$name.rpt" > "$logs/$name.log" 2>&1
  result=$?
  if [ "$expect" = PASS ]; then
    [ $result -eq 0 ] && grep -q 'Clock report: PASS' "$logs/$name.rpt"
  else
    [ $result -ne 0 ] && grep -q "FAIL.*$expect" "$logs/$name.rpt"
  fi
  if [ $? -eq 0 ]; then
    echo "ok      $name: $(grep -o 'FAIL .*\|PASS,' "$logs/$name.rpt" | head -1)"
  else
    echo "WRONG   $name: exit $result, expected $expect"
    cat "$logs/$name.rpt" 2>/dev/null || tail -20 "$logs/$name.log"
    status=1
  fi
done
rm -rf "$logs"
exit $status
