#!/bin/bash
# ============================================================================
# ci.sh
# Checks of every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

: "${CI_MUTANTS:=1}"
: "${CI_CORES:=6}"

log_dir=build/checks/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step writes its own log and status. A step with no status did not
# run and counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    ("$@") > "$log_dir/$name.log" 2>&1 < /dev/null
    local status=$?
    echo "$status $((SECONDS - start))" > "$log_dir/$name.status"
    return $status
}

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model_self_test() {
    python3 -B model/test_model.py
}

cases_unchanged() {
    python3 -B model/make_cases.py || return 1
    git diff --exit-code --stat tests/cases || return 1
    local added
    added=$(git status --porcelain --untracked-files=all tests/cases)
    [ -z "$added" ] || { echo "new files: $added"; return 1; }
}

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

unit_dir=$log_dir/unit

# $1 bench top, then the sources
unit_build() {
    local top=$1
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$unit_dir/$top" "$@" > "$unit_dir/$top.build.log" 2>&1 \
        || { tail -20 "$unit_dir/$top.build.log"; return 1; }
}

unit_lf_filter() {
    unit_build lf_filter_tb rtl/broom_lf_pkg.sv rtl/engine/lf_filter_limits.sv rtl/engine/lf_filter_wide.sv \
        rtl/engine/lf_filter.sv tests/unit/lf_filter_tb.sv || return 1
    "$unit_dir/lf_filter_tb/Vlf_filter_tb" | tee /dev/stderr | grep -qE '^[0-9]+ passed, 0 failed$'
}

unit_line_buffer() {
    unit_build line_buffer_tb rtl/broom_lf_pkg.sv rtl/lib/*.sv tb/models/*.sv tests/unit/asap7_cell_models.sv \
        rtl/top/flop_fifo.sv rtl/top/line_*.sv tests/unit/line_buffer_tb.sv || return 1
    "$unit_dir/line_buffer_tb/Vline_buffer_tb" | tee /dev/stderr | grep -qE '^[0-9]+ passed, 0 failed$'
}

unit_mode_info_path() {
    unit_build mode_info_path_tb -f tests/unit/mode_info_path.f || return 1
    local test failed=0
    for test in levels unpaired entropy_reset core_reset; do
        "$unit_dir/mode_info_path_tb/Vmode_info_path_tb" +test=$test +seed=1 | tee /dev/stderr \
            | grep -q '^UNIT PASS' || failed=1
    done
    return $failed
}

unit_lf_engine() {
    : "${ENGINE_RTL:?}"
    # shellcheck disable=SC2086
    unit_build lf_engine_tb $ENGINE_RTL tb/models/fakeram_256x128.sv tests/unit/asap7_cell_models.sv \
        tests/unit/lf_engine_tb.sv || return 1
    local case failed=0
    for case in small random; do
        python3 -B tests/unit/make_engine_vectors.py $case "$unit_dir/vectors/$case" || return 1
        "$unit_dir/lf_engine_tb/Vlf_engine_tb" +vectors="$unit_dir/vectors/$case" | tee /dev/stderr \
            | grep -q '^BENCH PASS' || failed=1
    done
    return $failed
}

# ----------------------------------------------------------------------------
# Sign-off, functional groups
# ----------------------------------------------------------------------------

# Coverage joins the functional groups from RTL freeze on
function_groups=lock,design,bench,coverage
if [ "$CI_MUTANTS" = 1 ]; then
    function_groups=$function_groups,mutants
fi

signoff_function() {
    signoff run "signoff/$1.toml" -j "$CI_CORES" --only "$function_groups" --out "build/checks/signoff/$1"
}

signoff_early() {
    signoff run "signoff/$1.toml" -j "$CI_CORES" --early "$2" --out "build/checks/signoff/$1.early"
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The partition's flow runs to global placement, and the equivalence check
# proves the last netlist of that flow.
flow_lane() {
    step place make --no-print-directory lf_engine-place || return
    step flow_sanity make --no-print-directory sanity-lf_engine
    step equivalence make --no-print-directory equivalence-lf_engine &
    step early_lf_engine signoff_early lf_engine build/lf_engine/3_place.def &
    step floorplan make --no-print-directory check-lf_engine &
    wait
}

top_lane() {
    step synth_broom_lf make --no-print-directory broom_lf-synth || return
    step early_broom_lf signoff_early broom_lf build/broom_lf/1_synth.v
}

test_lane() {
    step model_self_test model_self_test
    step cases_unchanged cases_unchanged
    mkdir -p "$unit_dir"
    step unit_lf_filter unit_lf_filter &
    step unit_line_buffer unit_line_buffer &
    wait
    step unit_mode_info_path unit_mode_info_path &
    step unit_lf_engine unit_lf_engine &
    wait
    step survivor_assertions bash tests/survivor_assertions.sh
}

signoff_lane() {
    step signoff_lf_engine signoff_function lf_engine &
    step signoff_broom_lf signoff_function broom_lf &
    wait
}

flow_lane &
top_lane &
test_lane &
signoff_lane &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

steps="model_self_test cases_unchanged unit_lf_filter unit_line_buffer unit_mode_info_path unit_lf_engine
       survivor_assertions signoff_lf_engine signoff_broom_lf place flow_sanity equivalence early_lf_engine
       floorplan synth_broom_lf early_broom_lf"
passed=0
failed=0
for name in $steps; do
    if [ -f "$log_dir/$name.status" ]; then
        read -r status seconds < "$log_dir/$name.status"
    else
        status="none"
        seconds=0
        echo "did not run" > "$log_dir/$name.log"
    fi
    if [ "$status" = 0 ]; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    reason=""
    if [ "$verdict" = FAIL ]; then
        reason=$(grep -h -m1 -E 'FAIL|%Error|Error:' "$log_dir/$name.log" 2>/dev/null)
        [ -n "$reason" ] || reason=$(grep -h -v -e '^\s*$' -e '^make' "$log_dir/$name.log" 2>/dev/null | tail -1)
    fi
    printf '%-20s %s %5d s  %s\n' "$name" "$verdict" "$seconds" "${reason:0:120}"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
