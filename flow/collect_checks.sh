#!/bin/sh
# Layout check summary

logs=$1
reports=$(dirname "$logs" | sed 's|/logs/|/reports/|')/$(basename "$logs")
status=0

for mode in flow func shift capture; do
  report=$reports/check_$mode.rpt
  if [ ! -s "$report" ]; then
    printf '%-4s %-8s %-22s %s\n' FAIL "$mode" report "$report is missing"
    status=1
    continue
  fi
  cat "$report"
  grep -q '^FAIL' "$report" && status=1
  # Take any timer warning while the constraints were read for a constraint
  # that matched nothing
  unmatched=$(sed -n "/FGU-CONSTRAINTS-BEGIN $mode/,/FGU-CONSTRAINTS-END $mode/p" "$logs/check_$mode.log" |
    grep '\[WARNING STA-' | grep -v 'STA-1122\|STA-1140')
  if [ -n "$unmatched" ]; then
    printf '%-4s %-8s %-22s %s\n' FAIL "$mode" matches "$(echo "$unmatched" | head -3 | tr '\n' ' ')"
    status=1
  else
    printf '%-4s %-8s %-22s %s\n' PASS "$mode" matches "every constraint matches"
  fi
done
exit $status
