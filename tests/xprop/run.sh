#!/bin/sh
# Unknown-value simulation of the FGU top
#
# Usage: SIM="<simulator command>" tests/xprop/run.sh [--seed N] [+fault=NAME]
# The faults x_reset and x_command must fail. The RTL reads an unknown
# request as no request, so x_request and x_slot pass.

set -u

if [ -z "${SIM:-}" ]; then
    echo "run.sh: SIM is not set; set it to the simulator command" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
work=${XPROP_WORK:-$(pwd)/build/xprop}
seed=1
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) [ $# -ge 2 ] || { echo "run.sh: --seed needs a value" >&2; exit 2; }
                seed=$2; shift ;;
        +fault=*) fault=$1 ;;
        *) echo "run.sh: unknown argument $1" >&2; exit 2 ;;
    esac
    shift
done

# run in the build folder
mkdir -p "$work" || exit 2
name=${fault#+fault=}
log="$work/xprop_${name:-none}_$seed.log"
cd "$work" || exit 2

echo "xprop: simulating ${fault:-without a fault}, seed $seed, log $log"
rm -f "$log.status"
{ $SIM -F "$here/xprop.f" --top fgu_xprop_tb --seed "$seed" $fault 2>&1
  echo $? >"$log.status"; } | tee "$log"
status=$(cat "$log.status" 2>/dev/null || echo 1)

# The PASS line guards against a run that stops early with exit 0.
if [ $status -ne 0 ] || ! grep -q "^PASS: fgu_xprop_tb" "$log"; then
    echo "xprop: FAIL (simulator exit $status)"
    exit 1
fi
echo "xprop: PASS"
