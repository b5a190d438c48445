#!/bin/sh
# Scan shift flush of the routed netlist
#
# Usage: SCAN_SIM="<simulator command>" tests/scan/run.sh --netlist FILE
#            [--platform DIR] [--fault tie_si|swap] [--cycles N] [--vcd FILE]
# The simulator command compiles and runs at once; it takes the sources,
# --top and plusargs. With --fault the run simulates a copy of the netlist
# with one chain broken, against the chains traced in the original, and
# must fail. With --vcd the flush also records the design's activity once
# every chain is full, for the shift power. The work goes to $SCAN_WORK
# (default build/scan).
# Exit 0 on a pass, 1 on a failed chain, 2 where the run gave no verdict.

set -u

if [ -z "${SCAN_SIM:-}" ]; then
    echo "run.sh: SCAN_SIM is not set; set it to the simulator command" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${SCAN_WORK:-$(pwd)/build/scan}
netlist=""
platform=${FLOW_HOME:+$FLOW_HOME/platforms/asap7}
fault=""
cycles=""
vcd=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist|--platform|--fault|--cycles|--vcd)
            [ $# -ge 2 ] || { echo "run.sh: $1 needs a value" >&2; exit 2; } ;;
    esac
    case "$1" in
        --netlist) netlist=$2; shift ;;
        --platform) platform=$2; shift ;;
        --fault) fault=$2; shift ;;
        --cycles) cycles=$2; shift ;;
        --vcd) vcd=$2; shift ;;
        *) echo "run.sh: unknown argument $1" >&2; exit 2 ;;
    esac
    shift
done
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    echo "run.sh: no netlist at '${netlist}'" >&2
    exit 2
fi
if [ -z "$platform" ] || [ ! -d "$platform/lib/NLDM" ]; then
    echo "run.sh: no ASAP7 platform at '${platform}'; give --platform or set FLOW_HOME" >&2
    exit 2
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
if [ -n "$vcd" ]; then
    if [ -n "$fault" ]; then
        echo "run.sh: --vcd records a clean flush only, not with --fault" >&2
        exit 2
    fi
    mkdir -p "$(dirname "$vcd")" && vcd=$(cd "$(dirname "$vcd")" && pwd)/$(basename "$vcd") || exit 2
    rm -f "$vcd"
fi
mkdir -p "$work" && work=$(cd "$work" && pwd) || exit 2
started=$(date +%s)

# Build the cell models from the kit's Liberty files. The typical corner
# serves, as only the functions are read. read_liberty leaves out the clock
# gate, whose model comes from tb/models.
cells="$work/cells/asap7_cells.v"
mkdir -p "$work/cells" || exit 2
script=""
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
            [ -f "$lib" ] || { echo "scan: no $group $vt Liberty file in $platform" >&2; exit 2; }
            script="$script read_liberty -ignore_miss_func $lib;"
        done
    done
done
if [ ! -s "$cells" ] || [ "$(cat "$cells.script" 2>/dev/null)" != "$script" ]; then
    echo "scan: writing cell models from Liberty to $cells"
    if ! yosys -q -l "$work/cells/yosys.log" -p "$script write_verilog -noattr $cells.new" >/dev/null; then
        echo "scan: no cell models (see $work/cells/yosys.log)"
        exit 2
    fi
    mv "$cells.new" "$cells" && printf '%s' "$script" >"$cells.script"
fi

# Trace the chains in the netlist: the lengths and parities to expect
variant=${fault:+fault_$fault}
variant=${variant:-${vcd:+power}}
variant=${variant:-flush}
run="$work/$variant"
mkdir -p "$run" || exit 2
echo "scan: tracing the chains of $netlist"
python3 "$here/scan_chains.py" trace "$netlist" --out "$run/chains.txt"
traced=$?
if [ -n "$fault" ] && [ "$traced" -ne 0 ]; then
    echo "scan: the netlist itself fails the trace, so a fault run proves nothing"
    exit 2
fi

# Break one chain in a copy of the netlist
simulated=$netlist
if [ -n "$fault" ]; then
    simulated="$run/fgu_$fault.v"
    python3 "$here/scan_chains.py" fault "$netlist" --kind "$fault" --out "$simulated" || exit 2
fi

# Shift the pattern through every chain
log="$run/scan.log"
echo "scan: simulating $(basename "$simulated"), log $log"
cd "$run" || exit 2
rm -f "$log.status"
{ $SCAN_SIM "$cells" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$here/sram_stubs.v" \
      "$simulated" "$here/scan_flush_tb.sv" --top scan_flush_tb \
      "+chains=$run/chains.txt" ${cycles:+"+cycles=$cycles"} ${vcd:+"+vcd=$vcd"} 2>&1
  echo $? >"$log.status"; } | tee "$log"
status=$(cat "$log.status" 2>/dev/null || echo 1)
seconds=$(($(date +%s) - started))

# The PASS line guards against a run that stops early with exit 0. A run
# that ends with no verdict exits 2, so that a fault run can't take a
# broken build for a caught fault.
if [ "$traced" -eq 0 ] && [ "$status" -eq 0 ] && grep -q "^scan: PASS" "$log"; then
    echo "scan: PASS after $seconds s"
    exit 0
fi
if [ "$traced" -ne 0 ] || grep -q "^scan: [0-9]* of [0-9]* chains fail" "$log"; then
    echo "scan: FAIL after $seconds s (trace exit $traced, simulator exit $status)"
    exit 1
fi
echo "scan: no verdict after $seconds s (simulator exit $status)"
exit 2
