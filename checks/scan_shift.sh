#!/bin/bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a level
# ============================================================================
#
# Usage: checks/scan_shift.sh LEVEL [NETLIST...]   (default: the level's final
# netlist, with the partition's below the top)

set -u -o pipefail
cd "$(dirname "$0")/.."

level=$1
shift
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
    netlists=(build/$level/final.v)
    [ "$level" = lf_engine ] || netlists+=(build/lf_engine/final.v)
fi
out=build/checks/scan/$level
mkdir -p "$out"
: "${FLOW_HOME:=/opt/orfs/flow}"

fail() {
    echo "Scan shift $level: FAIL, $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

python3 -B checks/scan_chains.py "$level" "$out" "${netlists[@]}" > "$out/chains.log" 2>&1
chains=$(tail -1 "$out/chains.log")
[[ $chains == *": PASS"* ]] || fail "${chains#*: }"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Models of every cell at the slow corner, made from Liberty. Clock gates
# have no function there and come from the own models.
models=build/checks/scan/cell_models.v
if [ ! -s "$models" ]; then
    lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    script=build/checks/scan/cell_models.ys
    : > "$script"
    for vt in RVT LVT SLVT; do
        for file in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
            echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file" >> "$script"
        done
    done
    echo "write_verilog -noattr $models" >> "$script"
    yosys -q -s "$script" > build/checks/scan/cell_models.log 2>&1 || fail "cell models not written"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" \
    "$models" checks/clock_gate_models.sv tb/models/*.sv "$out/netlist.v" checks/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || fail "the simulation does not build, see $out/build.log"

"$out/obj/Vscan_shift_tb" > "$out/run.log" 2>&1
result=$(grep -h "^SCAN \|SCAN FAIL" "$out/run.log" | tail -1)
[[ $result == "SCAN PASS"* ]] || fail "${result:-no verdict}, see $out/run.log"
echo "Scan shift $level: PASS, ${chains#*: PASS, }, each shifted and seen at scan_out"
