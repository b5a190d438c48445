#!/bin/sh
# SLVT check cases
# under_limit must pass; over_limit and no_cells must fail.

here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check_slvt.py
status=0

for name in under_limit over_limit no_cells; do
  python3 "$check" "$here/$name.def" > /dev/null 2>&1
  result=$?
  if [ "$name" = under_limit ]; then expected=0; else expected=1; fi
  if [ $result -eq $expected ]; then
    echo "ok      $name (exit $result)"
  else
    echo "WRONG   $name: exit $result, expected $expected"
    status=1
  fi
done
exit $status
