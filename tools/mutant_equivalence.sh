#!/bin/bash
# ============================================================================
# mutant_equivalence.sh
# RTL module against a mutant copy, after reset
# ============================================================================
#
# Usage: tools/mutant_equivalence.sh WORK TOP MUTANT_TOP RESET CYCLES FILES -- MUTANT_FILES
# FILES hold TOP, MUTANT_FILES hold MUTANT_TOP with the same ports. The
# exit status is eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer,
# 3 to 5 refused or not run.

set -u -o pipefail

work=$1
top=$2
mutant_top=$3
reset=$4
cycles=$5
shift 5
golden_files=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    golden_files+=("$1")
    shift
done
[ $# -gt 0 ] && shift
mutant_files=("$@")
: "${MUTANT_EQUIVALENCE_BUDGET_S:=300}"
: "${FLOW_HOME:=/opt/orfs/flow}"

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
for group in SIMPLE AO OA; do
    libraries+=("$lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz")
done
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

# The module as a word-level reference, the mutant as a netlist
gatesyn ref --top "$top" "${lib_options[@]}" --ignore-assertions --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "${golden_files[@]}" > "$work/reference.log" 2>&1 \
    || { tail -5 "$work/reference.log"; exit 4; }
gatesyn --top "$mutant_top" "${lib_options[@]}" --threads 2 --same-polarity --ignore-assertions \
    -o "$work/in/mutant.v" "${mutant_files[@]}" > "$work/synthesis.log" 2>&1 \
    || { tail -5 "$work/synthesis.log"; exit 3; }

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$mutant_top'
liberty_files: [${quoted_libraries%, }]
mode: reset
reset: {$reset: 1}
reset_cycles: $cycles
clock: ['clk']
golden_x: free
coarse_cells: true
report_json: report.json
log_file: equivalence.log
budget_wall_s: $MUTANT_EQUIVALENCE_BUDGET_S
threads: 2
EOF

cd "$work" && eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -m1 'Verdict:' run.log | sed 's/.*Verdict: //'
exit $status
