#!/bin/bash
# ============================================================================
# reset_x.sh
# Control outputs known after reset, in the four-state simulator
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/checks/reset_x
mkdir -p "$out"

# Packages first, then the kit cells' and macros' models, the RTL of both
# levels and the bench
{
    echo rtl/broom_lf_pkg.sv
    ls rtl/engine/*_pkg.sv
    echo tests/unit/asap7_cell_models.sv
    ls tb/models/*.sv rtl/lib/*.sv
    ls rtl/engine/*.sv | grep -v '_pkg\.sv$'
    ls rtl/top/*.sv
    echo rtl/lf_engine.sv
    echo rtl/broom_lf.sv
    echo checks/reset_x_tb.sv
} > "$out/files.f"

start=$SECONDS
bash tools/four_state.sh reset_x_tb "$out/files.f" "$out/run.log"
status=$?
result=$(grep -h "RESET PASS\|RESET FAIL" "$out/run.log" | tail -1)
if [ $status -eq 0 ] && [[ $result == "RESET PASS"* ]]; then
    echo "Reset X: PASS, ${result#RESET PASS: } ($((SECONDS - start)) s)"
    exit 0
fi
result=${result#*RESET FAIL: }
echo "Reset X: FAIL, ${result:-exit $status}, see $out/run.log"
exit 1
