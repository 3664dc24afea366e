#!/bin/bash
# ============================================================================
# survivor_assertions.sh
# Shows that each survivor's assertion fails on its mutant
# ============================================================================

# Three partition mutants survive sign-off's draw because no input reaches an
# output through them (tests/survivors.rst). Each has an assertion in the RTL.
# This script writes each mutant by hand into a copy of the sources, builds the
# partition bench on it and runs +test=stream, which must stop on that
# assertion in that instance. The unmutated copy must pass the same run.

set -u -o pipefail
cd "$(dirname "$0")/.."
root=$PWD

work=build/checks/survivor_assertions
rm -rf "$work"
mkdir -p "$work"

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

# Mutant: file, text as written, text with the mutant
MUTANTS = {
    # beats_returned[6] inverted at the hold input of the send multiplexer
    "beat_count": ("rtl/engine/lf_shared_edge.sv",
        "      if (send) begin\n        beats_returned <= beats_returned + 1'b1;\n      end\n",
        "      if (send) begin\n        beats_returned <= beats_returned + 1'b1;\n      end else begin\n"
        "        beats_returned <= beats_returned ^ 7'b1000000;\n      end\n"),
    # to_slot stuck at 1 in the enable of slot 1 of the six-entry write-back queue
    "slot_enable": ("rtl/engine/lf_fifo.sv",
        "assign slot_enable = (to_slot && (write_pointer == ADDRESS_BITS'(k))) || reset;",
        "assign slot_enable = (((DEPTH == 6) && (k == 1) ? 1'b1 : to_slot)"
        " && (write_pointer == ADDRESS_BITS'(k))) || reset;"),
    # the COLLECT match inverted in the logic of returned, which moves its clear
    # from the last collect cycle into the first write cycle
    "read_count": ("rtl/engine/lf_return.sv",
        "            state    <= WRITE;\n            returned <= '0;\n          end\n"
        "        end\n        default: begin",
        "            state    <= WRITE;\n          end\n        end\n        default: begin"),
}
EXTRA = {
    "read_count": ("      endcase\n      if (read_valid) begin",
                   "      endcase\n      if ((state != COLLECT) && (returned == 2'd3)) begin\n"
                   "        returned <= '0;\n      end\n      if (read_valid) begin"),
}

path, old, new = MUTANTS[name]
edits = [(old, new)] + ([EXTRA[name]] if name in EXTRA else [])
text = open(f"{root}/{path}").read()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"survivor assertions: the text of mutant {name} is not in {path} once")
    text = text.replace(old, new)
open(f"{root}/{path}", "w").write(text)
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
read_count lf_return.sv dut.u_return"

while read -r name file instance; do
    copy_sources "$work/$name"
    if [ "$name" != none ]; then
        mutate "$work/$name" "$name" || { echo "$name" > "$work/$name/failed"; continue; }
    fi
    build_bench "$work/$name" || echo "the bench did not build" > "$work/$name/failed" &
done <<< "$cases"
wait

failed=0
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
