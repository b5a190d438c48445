#!/bin/sh
# Scan shift power from a recorded flush
#
# Usage: POWER_STA="<timing tool command>" tests/scan/shift_power.sh --netlist FILE
#            --spef FILE --vcd FILE --lefs "FILES" --libs "FILES" --log FILE
# Exit 0 with the figures, 1 if the activity does not fit the netlist or the
# shift clock, 2 where the run gave no figure.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist="" spef="" vcd="" lefs="" libs="" log=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "shift-power: $1 needs a value" >&2; exit 2; }
    case "$1" in
        --netlist) netlist=$2 ;;
        --spef) spef=$2 ;;
        --vcd) vcd=$2 ;;
        --lefs) lefs=$2 ;;
        --libs) libs=$2 ;;
        --log) log=$2 ;;
        *) echo "shift-power: unknown argument $1" >&2; exit 2 ;;
    esac
    shift 2
done
if [ -z "${POWER_STA:-}" ]; then
    echo "shift-power: POWER_STA is not set; set it to the timing tool's command" >&2
    exit 2
fi
for file in "$netlist" "$spef" "$vcd" $lefs $libs; do
    [ -s "$file" ] || { echo "shift-power: no file at '$file'" >&2; exit 2; }
done
[ -n "$log" ] || { echo "shift-power: no --log given" >&2; exit 2; }

# Price the recorded activity at the typical corner
echo "shift-power: pricing $(basename "$vcd") on $(basename "$netlist"), log $log"
POWER_LEFS="$lefs" POWER_LIBS="$libs" POWER_NETLIST="$netlist" POWER_SPEF="$spef" \
POWER_VCD="$vcd" POWER_ROOT="$root" $POWER_STA "$here/shift_power.tcl" >"$log" 2>&1
status=$?

# Judge the annotation: every pin, and the shift clock's period as recorded
annotated=$(sed -n 's/^vcd  *\([0-9][0-9]*\)$/\1/p' "$log")
missing=$(sed -n 's/^unannotated  *\([0-9][0-9]*\)$/\1/p' "$log")
total=$(sed -n '/^POWER-BEGIN/,/^POWER-END/s/^Total  *\([-0-9.e+]*\)  *\([-0-9.e+]*\)  *\([-0-9.e+]*\)  *\([-0-9.e+]*\).*/\4/p' "$log")
if [ "$status" -ne 0 ] || [ -z "$annotated" ] || [ -z "$missing" ] || [ -z "$total" ]; then
    echo "shift-power: no figure (tool exit $status; see $log)"
    exit 2
fi
if grep -q "STA-1452.*clock scan_clk" "$log"; then
    echo "shift-power: FAIL, the recording's scan_clk period differs from the constraints':"
    grep "STA-1452.*clock scan_clk" "$log"
    exit 1
fi
if [ "$missing" -ne 0 ]; then
    echo "shift-power: FAIL, $missing of $((annotated + missing)) pins have no recorded activity"
    exit 1
fi

# Print the figures in mW
sed -n '/^POWER-BEGIN/,/^POWER-END/p' "$log" | awk '
    $1 ~ /^(Sequential|Combinational|Clock|Macro|Total)$/ && NF >= 5 {
        printf "shift-power: %-13s %7.3f mW (internal %.3f, switching %.3f, leakage %.3f)\n",
               $1, $5 * 1000, $2 * 1000, $3 * 1000, $4 * 1000
    }'
echo "shift-power: PASS, $annotated pins annotated, scan_clk as constrained"
exit 0
