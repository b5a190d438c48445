#!/bin/sh
# Clock controller simulation
#
# Usage: SIM="<simulator command>" tests/occ/run.sh [+fault=NAME]
# The fault names are extra_pulse and gate_bypass. A run with a fault must fail.

set -u

if [ -z "${SIM:-}" ]; then
    echo "run.sh: SIM is not set; set it to the simulator command" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
fault=""
for arg in "$@"; do
    case "$arg" in
        +fault=*) fault=$arg ;;
        *) echo "run.sh: unknown argument $arg" >&2; exit 2 ;;
    esac
done

echo "occ: simulating ${fault:-without a fault}"
$SIM -F "$here/occ.f" --top occ_tb $fault
status=$?
if [ $status -ne 0 ]; then
    echo "occ: FAIL (simulator exit $status)"
    exit 1
fi
echo "occ: PASS"
