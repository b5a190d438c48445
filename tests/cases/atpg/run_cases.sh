#!/bin/sh
# ATPG cases
# Each case must give its expected fault classes, and a copy with one cell
# changed must not.

here=$(cd "$(dirname "$0")" && pwd)
atpg=$here/../../atpg/atpg.py
work=${ATPG_CASES_WORK:-$(pwd)/build/atpg/cases}
platform=${FLOW_HOME:+$FLOW_HOME/platforms/asap7}
if [ -z "$platform" ] || [ ! -d "$platform/lib/NLDM" ]; then
    echo "atpg-cases: no ASAP7 platform; set FLOW_HOME" >&2
    exit 2
fi
mkdir -p "$work" || exit 2

# Fault model of each case, and its netlist; a transition case has only
# its one figure, and gated_transition runs the gated netlist
model_of() {
    case $1 in
        transition|gated_transition) echo "transition t" ;;
        *) echo "stuck-at a" ;;
    esac
}

netlist_of() {
    case $1 in
        gated_transition) echo gated ;;
        *) echo "$1" ;;
    esac
}

# Run one netlist and compare with the expectations; prints the check's exit
check() {
    name=$1
    netlist=$2
    expect=$3
    folder=$4
    set -- $(model_of "$5")
    if ! python3 "$atpg" run --netlist "$netlist" --protocol "$here/case.protocol" --fault-model "$1" \
            --platform "$platform" --work "$folder" --engine "$work/atpg_engine" > "$folder.log" 2>&1; then
        echo 2
        return
    fi
    python3 "$atpg" check --faults "$folder/faults_$2.txt" --expect "$expect" >> "$folder.log" 2>&1
    echo $?
}

# The bad copies: the consensus term turned into an OR, which makes it
# observable, the gate enable tied low, which leaves its logic unused, and
# the XOR turned into an XNOR, which makes u fall into the capture frame
bad_edit() {
    case $1 in
        redundant) echo 's/AND2x2_ASAP7_75t_R u_bc /OR2x2_ASAP7_75t_R u_bc /' ;;
        gated|gated_transition) echo 's/\.ENA(en)/.ENA(lo)/' ;;
        transition) echo 's/XOR2xp5_ASAP7_75t_R u_u /XNOR2xp5_ASAP7_75t_R u_u /' ;;
    esac
}

status=0
passed=0
failed=0
for name in redundant gated transition gated_transition; do
    echo "atpg-cases: $name"
    source=$here/$(netlist_of "$name").v
    result=$(check "$name" "$source" "$here/$name.expect" "$work/$name" "$name")
    if [ "$result" -eq 0 ]; then
        echo "ok      $name"
        passed=$((passed + 1))
    else
        echo "WRONG   $name: check exit $result, expected 0 (see $work/$name.log)"
        grep "WRONG\|no verdict" "$work/$name.log" | head -5
        failed=$((failed + 1))
        status=1
    fi

    sed "$(bad_edit "$name")" "$source" > "$work/${name}_bad.v"
    if cmp -s "$source" "$work/${name}_bad.v"; then
        echo "WRONG   ${name}_bad: the edit changed nothing"
        failed=$((failed + 1))
        status=1
        continue
    fi
    result=$(check "${name}_bad" "$work/${name}_bad.v" "$here/$name.expect" "$work/${name}_bad" "$name")
    if [ "$result" -eq 1 ]; then
        echo "ok      ${name}_bad fails its check as it must"
        grep "WRONG" "$work/${name}_bad.log" | head -3 | sed 's/^/        /'
        passed=$((passed + 1))
    else
        echo "WRONG   ${name}_bad: check exit $result, expected 1 (see $work/${name}_bad.log)"
        failed=$((failed + 1))
        status=1
    fi
done
echo "atpg-cases: $passed passed, $failed failed"
exit $status
