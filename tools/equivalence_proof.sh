#!/bin/bash
# ==============================================================================
# equivalence_proof.sh
# Sequential equivalence of two RTL tops from reset
# ==============================================================================

# usage: equivalence_proof.sh WORK GOLDEN_TOP CANDIDATE_TOP CLOCK RESET SOURCES...
# Proves CANDIDATE_TOP equal to GOLDEN_TOP from a reset of two clock ticks.
# The checker takes a netlist as its candidate, so the candidate is
# synthesized and proved against its own reference first, then against the
# golden's. Exit 0 only when both runs end EQUIVALENT.
set -u

work=$1; golden=$2; candidate=$3; clock=$4; reset=$5
shift 5

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${PROOF_THREADS:-2}

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

# ------------------------------------------------------------------------------
# References and the candidate's netlist
# ------------------------------------------------------------------------------

for top in "$golden" "$candidate"; do
    gatesyn ref --top "$top" --lib "$liberty" --threads "$threads" -o "$work/in/$top.ref.v" --findings "$work/in/$top.findings" \
        "${sources[@]}" > "$work/ref_$top.log" 2>&1 || { tail -20 "$work/ref_$top.log"; exit 2; }
done

gatesyn --top "$candidate" --lib "$liberty" --threads "$threads" --same-polarity -o "$work/in/$candidate.net.v" \
    "${sources[@]}" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 2; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $1 reference top, $2 job name
check() {
    cat > "$work/$2.yaml" <<JOB
input_paths:
  - ['in/$1.ref.v', 'in/$1.ref.v.boxes']
  - ['in/$candidate.net.v', 'in/$1.ref.v.boxes']
verilog_design1_top: '$1'
verilog_design2_top: '$candidate'
liberty_files: ['$liberty']
coarse_cells: true
mode: reset
reset: {$reset: 0}
reset_cycles: 2
clock: ['$clock']
report_json: $2.json
log_file: $2.log
budget_wall_s: 900
threads: $threads
JOB
    (cd "$work" && eqcheck --config "$2.yaml" > "$2.out" 2>&1)
    local status=$?
    grep -h "Verdict" "$work/$2.log" | tail -1
    return $status
}

check "$candidate" netlist || exit $?
check "$golden" golden || exit $?
echo "equivalence_proof: $candidate equals $golden from reset"
