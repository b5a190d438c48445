#!/bin/sh
# Stuck-at or transition ATPG and its gate-level check

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${ATPG_WORK:-$(pwd)/build/atpg}
netlist=""
platform=${FLOW_HOME:+$FLOW_HOME/platforms/asap7}
protocol=$here/fgu.protocol
chains=""
threads=1
budget=0
per_domain=12
fault=""
reuse=""
fault_model=stuck-at
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist|--platform|--protocol|--chains|--threads|--budget|--simulate|--fault|--model)
            [ $# -ge 2 ] || { echo "atpg: $1 needs a value" >&2; exit 2; } ;;
    esac
    case "$1" in
        --netlist) netlist=$2; shift ;;
        --platform) platform=$2; shift ;;
        --protocol) protocol=$2; shift ;;
        --chains) chains=$2; shift ;;
        --threads) threads=$2; shift ;;
        --budget) budget=$2; shift ;;
        --simulate) per_domain=$2; shift ;;
        --fault) fault=$2; shift ;;
        --model) fault_model=$2; shift ;;
        --reuse) reuse=1 ;;
        *) echo "atpg: unknown argument $1" >&2; exit 2 ;;
    esac
    shift
done
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    echo "atpg: no netlist at '${netlist}'" >&2
    exit 2
fi
if [ -z "$platform" ] || [ ! -d "$platform/lib/NLDM" ]; then
    echo "atpg: no ASAP7 platform at '${platform}'; give --platform or set FLOW_HOME" >&2
    exit 2
fi
case "$per_domain" in
    all) per_domain=1000000; every=1 ;;
    *[!0-9]*|"") echo "atpg: --simulate takes a count or all" >&2; exit 2 ;;
    *) every="" ;;
esac
case "$fault_model" in
    stuck-at) figure=a ;;
    transition) figure=t ;;
    *) echo "atpg: unknown fault model '$fault_model'; stuck-at or transition" >&2; exit 2 ;;
esac
case "$fault" in
    ""|flip) ;;
    *) echo "atpg: unknown fault '$fault'; flip is the one there is" >&2; exit 2 ;;
esac
if [ -z "${SCAN_SIM:-}" ]; then
    echo "atpg: SCAN_SIM is not set; set it to the simulator command" >&2
    exit 2
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$work" && work=$(cd "$work" && pwd) || exit 2
started=$(date +%s)

# Generate the patterns; a fault run, or one with --reuse, takes those
# already made from the same netlist
generated="$work/run/patterns_$figure.txt"
if { [ -z "$fault" ] && [ -z "$reuse" ]; } || [ ! -s "$generated" ] || [ "$generated" -ot "$netlist" ]; then
    rm -f "$generated"
    python3 "$here/atpg.py" run --netlist "$netlist" --protocol "$protocol" --platform "$platform" \
        --work "$work/run" --threads "$threads" --budget "$budget" --fault-model "$fault_model" \
        ${chains:+--chains "$chains"}
    status=$?
    if [ $status -ne 0 ]; then
        echo "atpg: FAIL: the ATPG run gave no result (exit $status)"
        exit 2
    fi
    cat "$work/run/report.txt"
fi

# Pick patterns of both domains for the simulation
variant=${fault:+fault_$fault}
variant=${variant:-${every:+check_all}}
variant=${variant:-check}
run="$work/$variant"
mkdir -p "$run" || exit 2
python3 "$here/atpg.py" select --patterns "$generated" --out "$run/patterns.txt" \
    --per-domain "$per_domain" ${fault:+--flip} || exit 2

# Build the cell models from the kit's Liberty files; the typical corner
# serves, as only the functions are read. The clock gate comes from tb/models.
cells="$work/cells/asap7_cells.v"
mkdir -p "$work/cells" || exit 2
script=""
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
            [ -f "$lib" ] || { echo "atpg: no $group $vt Liberty file in $platform" >&2; exit 2; }
            script="$script read_liberty -ignore_miss_func $lib;"
        done
    done
done
if [ ! -s "$cells" ] || [ "$(cat "$cells.script" 2>/dev/null)" != "$script" ]; then
    echo "atpg: writing cell models from Liberty to $cells"
    if ! yosys -q -l "$work/cells/yosys.log" -p "$script write_verilog -noattr $cells.new" >/dev/null; then
        echo "atpg: no cell models (see $work/cells/yosys.log)"
        exit 2
    fi
    mv "$cells.new" "$cells" && printf '%s' "$script" >"$cells.script"
fi

# Simulate the protocol on the netlist
log="$run/sim.log"
echo "atpg: simulating $(basename "$netlist") on $run/patterns.txt, log $log"
cd "$run" || exit 2
rm -f "$log.status"
{ $SCAN_SIM "$cells" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/scan/sram_stubs.v" \
      "$netlist" "$here/atpg_tb.sv" --top atpg_tb "+patterns=$run/patterns.txt" 2>&1
  echo $? >"$log.status"; } | tee "$log"
status=$(cat "$log.status" 2>/dev/null || echo 1)
seconds=$(($(date +%s) - started))

# A run that stops early with exit 0 has no PASS line, and one that ends
# with no verdict exits 2, so a broken build is not taken for a caught fault.
if [ "$status" -eq 0 ] && grep -q "^atpg-sim: PASS" "$log"; then
    echo "atpg: PASS after $seconds s"
    exit 0
fi
if grep -q "^atpg-sim: [0-9]* bits compared, [1-9][0-9]* mismatches" "$log"; then
    echo "atpg: FAIL after $seconds s: the netlist does not give the expected unload"
    exit 1
fi
echo "atpg: no verdict after $seconds s (simulator exit $status)"
exit 2
