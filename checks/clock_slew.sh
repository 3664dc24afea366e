#!/bin/bash
# ============================================================================
# clock_slew.sh
# Slew on clock paths against the SDC's limit, every mode and corner
# ============================================================================
#
# Usage: checks/clock_slew.sh LEVEL, after sign-off's run of the level,
# whose folder (build/signoff/LEVEL, or SIGNOFF_DIR) holds the netlist and
# the parasitics read here. Runs three sessions at a time, prints a line for
# each mode and corner and one verdict.

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: checks/clock_slew.sh LEVEL}
export SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/$level} LEVEL=$level
out=${CLOCK_SLEW_OUT:-build/checks/clock_slew/$level}
mkdir -p "$out"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

run() {
    # shellcheck disable=SC2086
    MODE=$1 CORNER=$2 timeout 3600 ${FLAT_TIMER:-sta -no_splash -exit} -threads 2 checks/clock_slew.tcl \
        > "$out/$1_$2.log" 2>&1
}

for mode in func shift; do
    for corner in SS TT FF; do
        run "$mode" "$corner" &
    done
    wait
done

failed=0
figures=()
for mode in func shift; do
    for corner in SS TT FF; do
        line=$(grep -h "^Clock slew $level $mode $corner: " "$out/${mode}_$corner.log")
        if [ -z "$line" ]; then
            figures+=("$mode $corner did not finish")
            failed=1
            continue
        fi
        [[ $line == *": 0 pins over"* ]] || failed=1
        figures+=("${line#Clock slew $level }")
    done
done
joined() { local IFS='|'; echo "$*" | sed 's/|/; /g'; }
echo "Clock slew $level: $([ $failed -eq 0 ] && echo PASS || echo FAIL), $(joined "${figures[@]}") (logs in $out)"
[ $failed -eq 0 ]
