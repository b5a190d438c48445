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

# Run one netlist and compare with the expectations; prints the check's exit
check() {
    name=$1
    netlist=$2
    expect=$3
    folder=$4
    if ! python3 "$atpg" run --netlist "$netlist" --protocol "$here/case.protocol" \
            --platform "$platform" --work "$folder" --engine "$work/atpg_engine" > "$folder.log" 2>&1; then
        echo 2
        return
    fi
    python3 "$atpg" check --faults "$folder/faults_a.txt" --expect "$expect" >> "$folder.log" 2>&1
    echo $?
}

# The bad copies: the consensus term turned into an OR, which makes it
# observable, and the gate enable tied low, which leaves its logic unused
bad_edit() {
    case $1 in
        redundant) echo 's/AND2x2_ASAP7_75t_R u_bc /OR2x2_ASAP7_75t_R u_bc /' ;;
        gated) echo 's/\.ENA(en)/.ENA(lo)/' ;;
    esac
}

status=0
passed=0
failed=0
for name in redundant gated; do
    result=$(check "$name" "$here/$name.v" "$here/$name.expect" "$work/$name")
    if [ "$result" -eq 0 ]; then
        echo "ok      $name"
        passed=$((passed + 1))
    else
        echo "WRONG   $name: check exit $result, expected 0 (see $work/$name.log)"
        grep "WRONG\|no verdict" "$work/$name.log" | head -5
        failed=$((failed + 1))
        status=1
    fi

    sed "$(bad_edit "$name")" "$here/$name.v" > "$work/${name}_bad.v"
    if cmp -s "$here/$name.v" "$work/${name}_bad.v"; then
        echo "WRONG   ${name}_bad: the edit changed nothing"
        failed=$((failed + 1))
        status=1
        continue
    fi
    result=$(check "${name}_bad" "$work/${name}_bad.v" "$here/$name.expect" "$work/${name}_bad")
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
