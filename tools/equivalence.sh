#!/bin/bash
# ============================================================================
# equivalence.sh
# Scan-stitched netlist of a level against its RTL
# ============================================================================
#
# Usage: tools/equivalence.sh LEVEL NETLIST STAGES_DIR
# The Makefile passes RTL_FILES and MACROS. Exit 0 only on a proof.

set -u -o pipefail

level=$1
netlist=$2
stages=$3
: "${RTL_FILES:?}"
: "${MACROS:=}"
: "${EQUIVALENCE_BUDGET_S:=900}"
: "${FLOW_HOME:=/opt/orfs/flow}"

summary() {
    echo "Equivalence $level: $1"
}

for file in "$netlist" "$stages/hints.lec"; do
    if [ ! -s "$file" ]; then
        summary "FAIL, missing $file"
        exit 1
    fi
done

# The checker refuses paths through a link and inputs in its own folder,
# so it runs in the resolved work folder with its inputs one level below.
work=build/checks/equivalence/$level
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libraries+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
for macro in $MACROS; do
    libraries+=("$lib_dir/$macro.lib")
done

# ----------------------------------------------------------------------------
# Reference and netlist without scan outputs
# ----------------------------------------------------------------------------

lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
# shellcheck disable=SC2086
if ! gatesyn ref --top "$level" "${lib_options[@]}" --remove-port scan_out \
        --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES \
        > "$work/reference.log" 2>&1; then
    tail -5 "$work/reference.log"
    summary "FAIL, reference not written"
    exit 1
fi

# The scan outputs become plain wires, so the chain ends stay driven and
# nothing else of the netlist changes.
python3 -B - "$netlist" "$work/in/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("no module %s in %s" % (top, source))
ports = [port.strip() for port in header.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out declaration in %s" % source)
open(target, "w").write(text)
EOF
[ $? -eq 0 ] || { summary "FAIL, netlist copy"; exit 1; }

cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x of the RTL (a read past an array's end, say) may take any value in
# the netlist only where the reference's findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Clocks and reset from the level's design description
design=designs/$level.json
[ "$level" = broom_lf ] && design=design.json
read -r clocks reset < <(python3 -B -c "
import json, sys
design = json.load(open(sys.argv[1]))
clocks = ','.join(\"'%s'\" % clock['port'] for clock in design['clocks'])
resets = [design['reset']] + design.get('more_resets', [])
print(clocks, ','.join('%s: %d' % (reset['port'], reset['active'] == 'high') for reset in resets))
" "$design")
if [ -z "$clocks" ]; then
    summary "FAIL, no clocks in $design"
    exit 1
fi

# With two clocks the checker can't judge pulses and crossings, which the
# sign-off crossing check covers instead.
extra_keys=""
if [[ $clocks == *,* ]]; then
    extra_keys="control_rule: off"
fi

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
reset: {$reset}
reset_cycles: 4
constants: {scan_enable: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $EQUIVALENCE_BUDGET_S
threads: 4
report_json: 'report.json'
log_file: 'check.log'
$extra_keys
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1
status=$?
cd "$root"
elapsed=$((SECONDS - start))

case $status in
    0) summary "PASS, proved in $elapsed s (golden_x $golden_x), $work" ;;
    1) summary "FAIL, not equivalent after $elapsed s, see $work/run.log" ;;
    2) summary "FAIL, no answer after $elapsed s, see $work/run.log" ;;
    *) summary "FAIL, exit $status after $elapsed s, see $work/run.log" ;;
esac
[ $status -eq 0 ]
