#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Continuous integration steps and their summary
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
declare -a results

# A failing step of the project's own passes only as a listed miss: a row of
# signoff/pending under its name, which says why.
record() {
    local name=$1 status=$2
    if [ "$status" -ne 0 ] && grep -q "^$name " signoff/pending 2>/dev/null; then
        passed=$((passed + 1))
        results+=("LISTED $name: $(grep "^$name " signoff/pending | cut -c1-120)")
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        results+=("PASS $name")
    else
        failed=$((failed + 1))
        results+=("FAIL $name (see $LOGS/$name.log)")
        tail -n 30 "$LOGS/$name.log"
    fi
    echo "${results[-1]}"
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    "$@" > "$LOGS/$name.log" 2>&1
    record "$name" $?
}

# A sign-off run passes here when its verdict is PARTIAL or OPEN (exit 0)
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' "$LOGS/$name.log" | sed 's/^/    /'
}

# -----------------------------------------------------------------------------
# Lock, design, bench and mutants of both levels, beside the flow
# -----------------------------------------------------------------------------

step lock signoff lock

# The sign-off command's rebuilt check stays out of these runs. It compares
# the committed views with the hand-off, which CI does not build, and fails
# without it, so make signoff builds the views and runs it.
(
    signoff run signoff/bank_group.toml --only lock,design,coverage,bench,mutants -j 3 \
        --out build/signoff/ci_bank_group > "$LOGS/function_bank_group.log" 2>&1
    echo $? > "$LOGS/function_bank_group.status"
    signoff run signoff/data_share.toml --only lock,design,coverage,bench,mutants -j 3 \
        --out build/signoff/ci_data_share > "$LOGS/function_data_share.log" 2>&1
    echo $? > "$LOGS/function_data_share.status"
) &
function_job=$!

# -----------------------------------------------------------------------------
# Flow at full size, every level as far as it goes
# -----------------------------------------------------------------------------

step flow_bank_group make route-bank_group
step check_route_bank_group make check-route-bank_group
step check_layout_bank_group make check-layout-bank_group
step flow_data_share_place make place-data_share
step floorplan_checks make check-floorplan
step early_bank_group signoff run signoff/bank_group.toml --early build/bank_group/place.def
step early_data_share signoff run signoff/data_share.toml --early build/data_share/place.def

# The top's routing is run as far as it goes; where it stops short, the
# pending list must name it.
step data_share_route make route-data_share
if [ -f build/data_share/route.odb ]; then
    step check_route_data_share make check-route-data_share
    step check_layout_data_share make check-layout-data_share
    step layout_faults make check-layout-faults
fi

step equiv_bank_group make equiv-bank_group
step equiv_data_share make equiv-data_share
step scan_sim make scan-sim
step reset_sim make reset-sim
step verif_faults make verif-faults
step verif_copy_faults make verif-copy-faults

# -----------------------------------------------------------------------------
# Function checks, gathered
# -----------------------------------------------------------------------------

wait "$function_job"
for level in bank_group data_share; do
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' "$LOGS/function_$level.log" | sed 's/^/    /'
    record "function_$level" "$(cat "$LOGS/function_$level.status" 2>/dev/null || echo 1)"
done

echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
