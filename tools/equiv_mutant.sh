#!/usr/bin/env bash
# =============================================================================
# equiv_mutant.sh
# Equivalence proof of an RTL mutant against the RTL
# =============================================================================

# Arguments: top, patches of the mutant, work folder, RTL files, black boxes,
# clocks, reset levels (NAME=LEVEL), and models, which replace the library
# cells and RTL modules of their names in both designs. Lists are quoted and
# separated by spaces. A black box is compared at its pins, which claims more
# than its outputs. Without reset levels the registers are paired and
# compared from the first cycle. Patches in EQUIV_GOLDEN_PATCHES are applied
# to the golden as well, before the mutant's own. Inputs in EQUIV_CONSTANTS
# (NAME=LEVEL) are held in both designs, and a pass then says so.
set -u
top=$1
patches=$2
work=$(realpath -m "$3")
rtl=$4
boxes=$5
clocks=$6
resets=$7
models=${8:-}
budget=${EQUIV_WALL_S:-1200}
reset_cycles=${EQUIV_RESET_CYCLES:-8}
threads=${EQUIV_THREADS:-4}
golden_patches=${EQUIV_GOLDEN_PATCHES:-}
constants=${EQUIV_CONSTANTS:-}
mutant=$(basename "${patches##* }" .patch)

fail() {
    echo "FAIL equiv mutant $mutant: $*"
    exit 1
}

for file in $golden_patches $patches; do
    [ -f "$file" ] || fail "no patch $file"
done
rm -rf "$work"
mkdir -p "$work/in" "$work/out" "$work/golden" "$work/src"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

libraries=$(tclsh <<< "source ${TECH_DIR:-build/tech}/tech.tcl
puts [concat \$tech(libs,slow,LVT) \$tech(libs,slow,SLVT) \$tech(macro_libs)]") \
    || fail "no technology set-up"

modeled=$(cat /dev/null $models | sed -nE 's/^module ([A-Za-z0-9_]+).*/\1/p')
kept=()
for library in $libraries; do
    grep -qxF "$(basename "$library" .lib)" <<< "$modeled" || kept+=("$library")
done
libraries="${kept[*]}"

sources=()
for file in $rtl; do
    replaced=0
    for module in $(sed -nE 's/^module ([A-Za-z0-9_]+).*/\1/p' "$file"); do
        grep -qxF "$module" <<< "$modeled" && replaced=1
    done
    [ $replaced = 1 ] || sources+=("$file")
done
rtl="${sources[*]} $models"

options=()
for library in $libraries; do options+=(--lib "$library"); done
for box in $boxes; do options+=(--blackbox "$box"); done

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

apply() {
    local folder=$1
    shift
    for file in "$@"; do
        patch -p1 -d "$folder" < "$file" >> "$work/patch.log" 2>&1 \
            || fail "$file does not apply in $folder (see $work/patch.log)"
    done
}

cp --parents $rtl "$work/golden" || fail "RTL not copied"
cp --parents $rtl "$work/src" || fail "RTL not copied"
apply "$work/golden" $golden_patches
apply "$work/src" $golden_patches $patches

# -----------------------------------------------------------------------------
# Golden and candidate
# -----------------------------------------------------------------------------

(cd "$work/golden" && gatesyn ref --threads $threads --top "$top" "${options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl) > "$work/ref.log" 2>&1 \
    || fail "no reference written (see $work/ref.log)"
(cd "$work/src" && gatesyn ref --threads $threads --top "$top" "${options[@]}" \
    -o "$work/in/mutant_words.v" $rtl) > "$work/mutant_ref.log" 2>&1 \
    || fail "no reference of the mutant written (see $work/mutant_ref.log)"

# eqcheck takes word cells in the golden alone, so the mutant is lowered to
# Yosys's gate cells. Its x bits are tied to 0, because a candidate may hold
# none; the golden's stay open under golden_x.
(cd "$work/in" && yosys -q -p "read_verilog -icells mutant_words.v; techmap; setundef -zero; opt_clean; \
    write_verilog -noexpr -noattr mutant.v") > "$work/lower.log" 2>&1 \
    || fail "mutant not lowered to gates (see $work/lower.log)"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# eqcheck takes an x of the golden as a don't-care only with free registers
golden_x=free
if [ -n "$resets" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

quoted() {
    local items=()
    for item in "$@"; do items+=("'$item'"); done
    local IFS=,
    echo "[${items[*]}]"
}

reset_map() {
    local items=()
    for item in "$@"; do items+=("${item%%=*}: ${item#*=}"); done
    local IFS=,
    echo "{${items[*]}}"
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $libraries)"
    if [ -n "$resets" ]; then
        echo "mode: reset"
        echo "reset: $(reset_map $resets)"
        echo "reset_cycles: $reset_cycles"
    else
        echo "mode: strict"
    fi
    [ -n "$constants" ] && echo "constants: $(reset_map $constants)"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "fine_cells: both"
    echo "clock: $(quoted $clocks)"
    [ "$(wc -w <<< "$clocks")" -gt 1 ] && echo "control_rule: off"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

case $status in
    0)   echo "PASS equiv mutant $mutant: equivalent to the RTL at the ports of $top${constants:+ with $constants held} ($seconds s)"; exit 0 ;;
    1)   reason="not equivalent" ;;
    2)   reason="no answer" ;;
    3)   reason="mutant refused" ;;
    4)   reason="job, library or reference refused" ;;
    124) reason="timed out" ;;
    *)   reason="eqcheck could not run" ;;
esac
grep -m 1 'Verdict:' "$work/eqcheck.out" | sed 's/^.*\] //; s/^/    /'
fail "$reason, exit $status after $seconds s (see $work/eqcheck.out)"
