#!/bin/bash
# ============================================================================
# known_misses.sh
# Reproduces the known RTL defects kept out of sign-off
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

build_dir=build/checks/known_misses
rm -rf "$build_dir"
mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

sources=$(python3 -B - <<'EOF'
import json
import tomllib

design = json.load(open("designs/lf_engine.json"))
with open("signoff/lf_engine.toml", "rb") as handle:
    signoff = tomllib.load(handle)
files = list(design["files"])
for macro in signoff.get("macro", []):
    files += macro["model"]
print("\n".join(files))
EOF
) || { echo "Known misses: cannot read the file list of lf_engine"; exit 1; }

# The kit's cell models need timing checks that Verilator ignores, so the clock
# gates take the unit benches' behavioural models.
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lf_engine_pins_tb -Mdir "$build_dir/lf_engine_pins_tb" \
    $sources tests/unit/asap7_cell_models.sv tb/lf_engine_pins_tb.sv \
    > "$build_dir/build.log" 2>&1 \
    || { grep -m10 '%Error' "$build_dir/build.log"; echo "Known misses: the bench did not build, see $build_dir/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Known misses
# ----------------------------------------------------------------------------

# A run counts as reproduced only if it fails with its own signature. Any other
# failure is reported, because it can hide a fix as well as a new fault.
failed=0

# $1 name, $2 failure pattern, then the plusargs
known_miss() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$build_dir/$name.log

    timeout 600 "$build_dir/lf_engine_pins_tb/Vlf_engine_pins_tb" "$@" > "$log" 2>&1 < /dev/null
    local status=$?
    local first
    first=$(grep -m1 -E 'BENCH FAIL|%Error' "$log")
    [ -n "$first" ] || first=$(tail -1 "$log")

    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log"; then
        echo "Known miss $name: NOT reproduced, the defect may be fixed; move the run into the sign-off list"
        failed=1
    elif [ "$status" != 0 ] && grep -qE "$pattern" <<< "$first"; then
        echo "Known miss $name: reproduced ($first)"
    else
        echo "Known miss $name: failed another way, exit status $status ($first), see $log"
        failed=1
    fi
}

# Overflow of the arrival queue of u_return, or the word it corrupts when the
# queue's assertion is off
known_miss return_collision 'u_return\.u_arrivals|line_write superblock 4 word' +test=return_collision

exit $failed
