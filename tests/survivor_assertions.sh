#!/bin/bash
# ============================================================================
# survivor_assertions.sh
# Survivor assertions on their mutants, and one proof
# ============================================================================

# Four partition mutants survive sign-off's draw because no input reaches an
# output through them (tests/survivors.rst). Each has an assertion in the RTL.
# This script writes each mutant by hand into a copy of the sources, builds the
# partition bench on it and runs +test=stream, which must stop on that
# assertion in that instance. The unmutated copy must pass the same run.
# Mutant 109 also has a proof in SymbiYosys, which must pass while its
# control fails.

set -u -o pipefail
cd "$(dirname "$0")/.."
root=$PWD

work=build/checks/survivor_assertions
rm -rf "$work"
mkdir -p "$work"
failed=0

# ----------------------------------------------------------------------------
# Proof of the west arrivals' slots
# ----------------------------------------------------------------------------

# Every unit of the engine but the banks and the west arrivals is cut out, so
# its outputs are free. The bench's model of the kit's clock gate cell stands
# in the slots' gates, which formalff turns into clock enables.
units="sram_256x128 lf_loader lf_line_reader lf_shared_edge lf_vertical lf_transpose lf_horizontal
       lf_sender lf_return lf_output lf_line_writer"

declare -A engine=([prove]="abc pdr" [bmc]="smtbmc yices")

# $1 run name, $2 verdict it must reach (PASS or FAIL), $3 mode and depth,
# $4 read_slang options
prove() {
    local name=$1 verdict=$2 mode=$3 options=$4
    local files names="" list="" file unit blackboxes=""
    files="$(python3 -B tests/survivors/partition_sources.py) tests/unit/asap7_cell_models.sv
           tests/survivors/arrival_slot_age.sv"
    for file in $files; do
        names+="$(basename "$file") "
        list+="$root/$file"$'\n'
    done
    for unit in $units; do
        blackboxes+="--blackboxed-module $unit "
    done
    mkdir -p "$work/proof"
    cat > "$work/proof/$name.sby" <<SBY
[options]
mode ${mode% *}
depth ${mode#* }
timeout 120

[engines]
${engine[${mode% *}]}

[script]
read_slang $options --top arrival_slot_age $blackboxes $names
hierarchy -top arrival_slot_age
cutpoint -blackbox
proc
flatten
chformal -remove t:\$check a:src=arrival_slot_age.sv:* %d
opt_expr
opt_clean
formalff -declockgate
memory_map
prep -top arrival_slot_age

[files]
$list
SBY
    local start=$SECONDS log=$work/proof/$name.log result
    (cd "$work/proof" && timeout 300 sby -f "$name.sby" > "$name.log" 2>&1)
    result=$(grep -o 'DONE ([A-Z]*' "$log" | tail -1 | sed 's/DONE (//')
    if [ "$verdict" = PASS ] && [ "$result" = PASS ]; then
        echo "Survivor proof $name: PASS, proved in $((SECONDS - start)) s"
    elif [ "$verdict" = FAIL ] && [ "$result" = FAIL ] \
            && grep -q 'failed assertion arrival_slot_age.steered_zero ' "$log"; then
        echo "Survivor proof $name: PASS, steered_zero failed as it must ($((SECONDS - start)) s)"
    else
        echo "Survivor proof $name: FAIL, ${result:-no verdict} where $verdict was needed, see $log"
        failed=1
    fi
}

tools_missing=""
for command in sby yosys yosys-abc yices-smt2; do
    command -v "$command" > /dev/null || tools_missing+=" $command"
done
if [ -n "$tools_missing" ]; then
    echo "Survivor proof arrival_slot_age: FAIL, not installed:$tools_missing"
    failed=1
else
    prove arrival_slot_age PASS "prove 4" ""
    prove arrival_slot_age_control FAIL "bmc 12" "-D CONTROL"
fi

# ----------------------------------------------------------------------------
# Mutant copies on the partition bench
# ----------------------------------------------------------------------------

# $1 copy folder
copy_sources() {
    mkdir -p "$1"
    tar cf - rtl tb tests/unit designs signoff | tar xf - -C "$1"
}

# $1 copy folder, $2 mutant name. Each edit must match exactly once.
mutate() {
    python3 -B - "$1" "$2" <<'EOF'
import sys

root, name = sys.argv[1], sys.argv[2]

# Mutant: edits of file, text as written, text with the mutant
MUTANTS = {
    # beats_returned[6] inverted at the hold input of the send multiplexer
    "beat_count": [("rtl/engine/lf_shared_edge.sv",
        "      if (send) begin\n        beats_returned <= beats_returned + 1'b1;\n      end\n",
        "      if (send) begin\n        beats_returned <= beats_returned + 1'b1;\n      end else begin\n"
        "        beats_returned <= beats_returned ^ 7'b1000000;\n      end\n")],
    # to_slot stuck at 1 in the enable of slot 1 of the six-entry write-back queue
    "slot_enable": [("rtl/engine/lf_fifo.sv",
        "assign slot_enable = (to_slot && (write_pointer == ADDRESS_BITS'(k))) || reset;",
        "assign slot_enable = (((DEPTH == 6) && (k == 1) ? 1'b1 : to_slot)"
        " && (write_pointer == ADDRESS_BITS'(k))) || reset;")],
    # the COLLECT match inverted in the logic of returned, which moves its clear
    # from the last collect cycle into the first write cycle
    "read_count": [("rtl/engine/lf_return.sv",
        "            state    <= WRITE;\n            returned <= '0;\n          end\n"
        "        end\n        default: begin",
        "            state    <= WRITE;\n          end\n        end\n        default: begin"),
        ("rtl/engine/lf_return.sv",
        "      endcase\n      if (read_valid) begin",
        "      endcase\n      if ((state != COLLECT) && (returned == 2'd3)) begin\n"
        "        returned <= '0;\n      end\n      if (read_valid) begin")],
    # slot 0's enable stuck at 1 in u_west_arrivals alone. The FIFO of lf_return
    # has the same parameters, so a parameter of the copy marks the instance.
    "west_slot_enable": [("rtl/engine/lf_fifo.sv",
        "  parameter int DEPTH        = 1 << ADDRESS_BITS\n) (",
        "  parameter int DEPTH        = 1 << ADDRESS_BITS,\n"
        "  parameter bit SLOT_ZERO_OPEN = 1'b0\n) ("),
        ("rtl/engine/lf_fifo.sv",
        "assign slot_enable = (to_slot && (write_pointer == ADDRESS_BITS'(k))) || reset;",
        "assign slot_enable = (SLOT_ZERO_OPEN && (k == 0))"
        " || (to_slot && (write_pointer == ADDRESS_BITS'(k))) || reset;"),
        ("rtl/lf_engine.sv",
        "    .DEPTH        (3)\n  ) u_west_arrivals (",
        "    .DEPTH        (3),\n    .SLOT_ZERO_OPEN (1'b1)\n  ) u_west_arrivals (")],
}

for path, old, new in MUTANTS[name]:
    text = open(f"{root}/{path}").read()
    if text.count(old) != 1:
        sys.exit(f"survivor assertions: the text of mutant {name} is not in {path} once")
    open(f"{root}/{path}", "w").write(text.replace(old, new))
EOF
}

# $1 copy folder
build_bench() {
    local sources
    sources=$(cd "$1" && python3 -B "$root/tests/survivors/partition_sources.py") || return 1
    # shellcheck disable=SC2086
    (cd "$1" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module lf_engine_pins_tb -Mdir obj $sources tests/unit/asap7_cell_models.sv \
        tb/lf_engine_pins_tb.sv > build.log 2>&1)
}

# Mutant name, file and instance of the assertion that must fire
cases="none - -
beat_count lf_shared_edge.sv dut.u_shared_edge
slot_enable lf_fifo.sv dut.u_vertical.u_writebacks.g_slot[1]
read_count lf_return.sv dut.u_return
west_slot_enable lf_fifo.sv dut.u_west_arrivals.g_slot[0]"

while read -r name file instance; do
    copy_sources "$work/$name"
    if [ "$name" != none ]; then
        mutate "$work/$name" "$name" || { echo "$name" > "$work/$name/failed"; continue; }
    fi
    build_bench "$work/$name" || echo "the bench did not build" > "$work/$name/failed" &
done <<< "$cases"
wait

while read -r name file instance; do
    if [ -f "$work/$name/failed" ]; then
        echo "Survivor assertion $name: FAIL, $(cat "$work/$name/failed")"
        failed=1
        continue
    fi
    log=$work/$name/stream.log
    timeout 300 "$work/$name/obj/Vlf_engine_pins_tb" +test=stream > "$log" 2>&1 < /dev/null
    first=$(grep -m1 -E 'BENCH FAIL|%Error' "$log")
    if [ "$name" = none ]; then
        if [ -z "$first" ] && grep -q '^BENCH PASS' "$log"; then
            echo "Survivor assertion baseline: PASS, the sources as written pass +test=stream"
        else
            echo "Survivor assertion baseline: FAIL, the sources as written fail: ${first:-no BENCH PASS}"
            failed=1
        fi
    elif grep -qF "%Error: $file:" <<< "$first" && grep -qF "in lf_engine_pins_tb.$instance:" <<< "$first"; then
        echo "Survivor assertion $name: PASS, ${first#*%Error: }"
    else
        echo "Survivor assertion $name: FAIL, the mutant was not stopped by its assertion: ${first:-no failure}"
        failed=1
    fi
done <<< "$cases"
exit $failed
