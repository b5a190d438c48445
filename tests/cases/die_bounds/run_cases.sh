#!/bin/sh
# Die bounds check cases
# Each case builds a small layout and its die, and gives the exit status
# that the check must return.

here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check_die_bounds.py
python=python3
work=$(mktemp -d)
status=0

for case_file in "$here"/*.case; do
  name=$(basename "$case_file" .case)
  expected=$(sed -n 's/^expect *//p' "$case_file")
  if ! "$python" "$here/make_case.py" "$case_file" "$work/$name.gds" "$work/$name.def" > "$work/$name.log" 2>&1; then
    echo "WRONG   $name: the case could not be built"
    cat "$work/$name.log"
    status=1
    continue
  fi
  "$python" "$check" --gds "$work/$name.gds" --def "$work/$name.def" > "$work/$name.log" 2>&1
  result=$?
  if [ -n "$expected" ] && [ "$result" -eq "$expected" ]; then
    echo "ok      $name (exit $result)"
  else
    echo "WRONG   $name: exit $result, expected ${expected:-none given}"
    cat "$work/$name.log"
    status=1
  fi
done
rm -rf "$work"
exit $status
