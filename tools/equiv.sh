#!/usr/bin/env bash
# =============================================================================
# equiv.sh
# Equivalence proof of a netlist against the RTL
# =============================================================================

# Arguments: top, netlist, work folder, RTL files, black boxes, clocks, scan
# outputs; lists are quoted and separated by spaces.
set -u
top=$1
netlist=$2
work=$(realpath -m "$3")
rtl=$4
boxes=$5
clocks=$6
removed=$7
budget=${EQUIV_WALL_S:-1200}

fail() {
    echo "FAIL equiv $top: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist to prove"
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Every flavour that layout may use, and the memories
libraries=$(tclsh <<< "source ${TECH_DIR:-build/tech}/tech.tcl
puts [concat \$tech(libs,slow,LVT) \$tech(libs,slow,SLVT) \$tech(macro_libs)]") \
    || fail "no technology set-up"

# -----------------------------------------------------------------------------
# Reference and candidate
# -----------------------------------------------------------------------------

python3 verif/strip_ports.py "$netlist" "$work/in/net.v" $removed || fail "no netlist copy"

# Clock gate copies of the tree stage go back into their gates first, since
# eqcheck takes none of them for a clone (cloned_gates: allow included).
if [ "${EQUIV_MERGE_COPIES:-0}" = 1 ]; then
    python3 verif/merge_gate_copies.py "$work/in/net.v" "$work/in/merged.v" \
        || fail "clock gate copies not merged"
    mv "$work/in/merged.v" "$work/in/net.v"
fi

options=()
for library in $libraries; do options+=(--lib "$library"); done
for box in $boxes; do options+=(--blackbox "$box"); done
for port in $removed; do options+=(--remove-port "$port"); done
gatesyn ref --threads 4 --top "$top" "${options[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || fail "no reference written (see $work/ref.log)"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# An x that the RTL leaves open (a case without default) may take either value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

quoted() {
    local items=()
    for item in "$@"; do items+=("'$item'"); done
    local IFS=,
    echo "[${items[*]}]"
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $libraries)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted $clocks)"
    # Several clocks: glitches and crossings are left to sign-off
    [ "$(wc -w <<< "$clocks")" -gt 1 ] && echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['FILLER*', 'TAPCELL*', 'DECAP*']"
    echo "budget_wall_s: $budget"
    echo "threads: 4"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with the inputs one below.
start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

case $status in
    0)   echo "PASS equiv $top $netlist: equivalent to the RTL ($seconds s)"; exit 0 ;;
    1)   reason="not equivalent" ;;
    2)   reason="no answer" ;;
    3)   reason="netlist refused" ;;
    4)   reason="job, library or reference refused" ;;
    124) reason="timed out" ;;
    *)   reason="eqcheck could not run" ;;
esac
fail "$netlist: $reason, exit $status after $seconds s (see $work/eqcheck.out)"
