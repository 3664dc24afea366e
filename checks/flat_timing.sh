#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing and clock skew of a level in every mode and corner
# ============================================================================
#
# Usage: checks/flat_timing.sh [LEVEL]   (broom_lf with its partitions, or
# lf_engine alone). Runs two sessions at a time and prints a line for
# timing and one for clock skew.

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-broom_lf}
out=${FLAT_OUT:-build/checks/flat/$level}
mkdir -p "$out"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME LEVEL=$level

# The clock check shares the functional sessions, since loading the
# parasitics takes most of a session's time.
run() {
    local mode=$1 corner=$2
    local session=$out/session_${mode}_$corner.tcl
    echo "source checks/flat_timing.tcl" > "$session"
    [ "$mode" = func ] && echo "source checks/clock_skew.tcl" >> "$session"
    # shellcheck disable=SC2086
    MODE=$mode CORNER=$corner timeout 5400 ${FLAT_TIMER:-sta -no_splash -exit} -threads "${FLAT_THREADS:-2}" "$session" \
        > "$out/${mode}_$corner.log" 2>&1
}

for corner in SS FF; do
    run func "$corner" &
    run shift "$corner" &
    wait
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
figures=()
for mode in func shift; do
    for corner in SS FF; do
        line=$(grep -h "^Flat $level $mode $corner" "$out/${mode}_$corner.log")
        if [ -z "$line" ]; then
            figures+=("$mode $corner did not finish")
            failed=1
            continue
        fi
        read -r setup hold < <(echo "$line" | sed -E 's/.* registers setup (-?[0-9.]+) hold (-?[0-9.]+) .*/\1 \2/')
        awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }' || failed=1
        figures+=("$mode $corner registers setup $setup hold $hold")
    done
done
skew_failed=0
skew=()
for corner in SS FF; do
    line=$(grep -h "^Clock skew" "$out/func_$corner.log")
    [ -n "$line" ] || line="Clock skew $level $corner: FAIL, did not finish"
    [[ $line == *": PASS"* ]] || skew_failed=1
    skew+=("${line#Clock skew $level }")
done

verdict() { [ "$1" -eq 0 ] && echo PASS || echo FAIL; }
joined() { local IFS='|'; echo "$*" | sed 's/|/; /g'; }
echo "Flat timing $level: $(verdict $failed), $(joined "${figures[@]}") (ps, logs in $out)"
echo "Clock skew $level: $(verdict $skew_failed), $(joined "${skew[@]}")"
[ $failed -eq 0 ] && [ $skew_failed -eq 0 ]
