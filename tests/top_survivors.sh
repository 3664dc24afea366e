#!/bin/bash
# ============================================================================
# top_survivors.sh
# Proofs and a bench watch on the top's survivors
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

root=$PWD
out=build/checks/top_survivors
rm -rf "$out"
mkdir -p "$out"
failed=0

for tool in python3 sby yosys yosys-smtbmc yices-smt2 verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool not found"
        echo "Top survivors: FAIL"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------

# $1 source, $2 copy, $3 module name of the copy, $4 text, $5 its replacement.
# The text must occur exactly once, so a changed source stops the check.
mutate() {
    python3 -B - "$@" <<'EOF'
import re
import sys

source, copy, name, text, replacement = sys.argv[1:]
code = open(source).read()
if code.count(text) != 1:
    sys.exit("%s: the mutated text occurs %d times" % (source, code.count(text)))
code = code.replace(text, replacement)
code = re.sub(r"^module \w+", "module " + name, code, count=1, flags=re.M)
open(copy, "w").write(code)
EOF
}

hold_text='          update_index <= 3'"'"'(i);
        end
      end
    end'

mutate rtl/top/line_column_state.sv "$out/line_column_state_mutant.sv" line_column_state_mutant \
    "$hold_text" "$hold_text else begin
      update_index <= update_index ^ 3'b010;
    end" || exit 1

# The control inverts the same bit where it is loaded, which the outputs show
mkdir -p "$out/control"
mutate rtl/top/line_column_state.sv "$out/control/line_column_state_mutant.sv" line_column_state_mutant \
    "update_index <= 3'(i);" "update_index <= 3'(i) ^ 3'b010;" || exit 1

# ----------------------------------------------------------------------------
# Property proofs
# ----------------------------------------------------------------------------

# Mutants 1 and 7 are equivalent only on the states that the logic around
# them reaches, and the equivalence check of their mutant copies found no
# relation within its budget (400 s for lf_vertical, 300 s for the decoder
# with the FIFO head). Their proofs are property proofs in SymbiYosys.
#
# $1 run name, $2 verdict it must reach (PASS, or FAIL and optionally the
# label of the check that must fail), $3 harness top, $4 mode and depth, $5
# extra read_slang options, then the files. The RTL's own assertions need
# invariants of their own under free inputs, so only the harness's checks are
# kept. A latch clock gate model is turned into a clock enable, so proofs that
# read FIFO data still run on one clock.
prove() {
    local name=$1 expected=$2 verdict=${2%% *} check="" top=$3 mode=$4 options=$5
    [ "$verdict" != "$expected" ] && check=${expected#* }
    shift 5
    local harness
    harness=$(basename "${@: -1}")
    local list="" file
    for file in "$@"; do
        list+="$root/$file"$'\n'
    done
    cat > "$out/$name.sby" <<EOF
[options]
mode ${mode% *}
depth ${mode#* }

[engines]
smtbmc yices

[script]
read_slang $options --top $top $(for file in "$@"; do printf '%s ' "$(basename "$file")"; done)
hierarchy -top $top
proc
flatten
opt_clean
formalff -declockgate
chformal -remove t:\$check a:src=$harness:* %d
memory_map
prep -top $top

[files]
$list
EOF
    local start=$SECONDS
    timeout 1200 sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
    local result
    result=$(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -1 | sed 's/DONE (//')
    if [ "$verdict" = PASS ] && [ "$result" = PASS ]; then
        echo "  $name: proved ($((SECONDS - start)) s)"
    elif [ "$verdict" = FAIL ] && [ "$result" = FAIL ] \
        && { [ -z "$check" ] || grep -q "failed assertion $top\.$check at" "$out/$name.log"; }; then
        echo "  $name: failed as it must${check:+ on $check} ($((SECONDS - start)) s)"
    else
        echo "  $name: ${result:-no verdict}, $expected needed, see $out/$name.log"
        failed=1
    fi
}

vertical_files="rtl/broom_lf_pkg.sv rtl/engine/lf_engine_pkg.sv rtl/engine/lf_assertion_arm.sv rtl/engine/lf_fifo.sv
    tests/survivors/clock_gate_open.sv rtl/engine/lf_filter_limits.sv rtl/engine/lf_filter_wide.sv
    rtl/engine/lf_filter.sv rtl/engine/lf_vertical.sv tests/survivors/vertical_operations.sv"
head_files="rtl/broom_lf_pkg.sv rtl/top/packet_decoder.sv tests/survivors/stale_head.sv"

echo "Mutant 1, u_engine1.u_vertical.merge[65] stuck at 1:"
# shellcheck disable=SC2086
prove vertical_operations PASS vertical_operations "prove 6" "" $vertical_files
# shellcheck disable=SC2086
prove vertical_operations_control FAIL vertical_operations "bmc 40" "-D CONTROL" $vertical_files

echo "Mutant 7, head_valid stuck at 1 in the delta_lf enable:"
# shellcheck disable=SC2086
prove stale_head PASS stale_head "prove 4" "" $head_files
# shellcheck disable=SC2086
prove stale_head_control FAIL stale_head "bmc 40" "-D CONTROL" $head_files

# ----------------------------------------------------------------------------
# West steering proofs
# ----------------------------------------------------------------------------

# Mutant 18 needs a steered west write. The sender bounds the west strip and
# the shared edge the returned strip at their own ports, and under those two
# bounds the arrivals never steer. Two harnesses hold blocks of RTL text, each
# of which must occur once in its source file as it stands.
sender_files="rtl/engine/lf_engine_pkg.sv rtl/engine/lf_assertion_arm.sv rtl/engine/lf_fifo.sv
    tests/survivors/clock_gate_latch.sv rtl/engine/lf_sender.sv tests/survivors/west_sender_rate.sv"
edge_files="rtl/broom_lf_pkg.sv rtl/engine/lf_engine_pkg.sv rtl/engine/lf_assertion_arm.sv rtl/engine/lf_fifo.sv
    tests/survivors/clock_gate_latch.sv rtl/engine/lf_shared_edge.sv tests/survivors/return_bank_steps.sv"
steer_files="rtl/engine/lf_engine_pkg.sv rtl/engine/lf_assertion_arm.sv rtl/engine/lf_fifo.sv
    tests/survivors/clock_gate_latch.sv tests/survivors/sram_blank.sv rtl/engine/lf_banks.sv
    tests/survivors/west_steer_never.sv"

echo "Mutant 18, no steered west write while test_mode is low:"
python3 -B - tests/survivors/return_bank_steps.sv tests/survivors/west_steer_never.sv <<'EOF' || failed=1
import glob
import re
import sys

def occurrences(source, block):
    paths = glob.glob("rtl/**/" + source, recursive=True)
    return sum(open(path).read().count(block) for path in paths)

for harness in sys.argv[1:]:
    text = open(harness).read()
    blocks = re.findall(r"^ *// From (\w+\.sv)\n(.*?)^ *// End of \1 text\n", text, re.S | re.M)
    missing = [(source, block) for source, block in blocks if occurrences(source, block) != 1]
    name = harness.split("/")[-1][:-3]
    if not blocks:
        print("  %s: no block of RTL text" % name)
        sys.exit(1)
    if missing:
        first = missing[0][1].strip().split("\n")[0]
        print("  %s: %d of %d blocks of RTL text not found once, first in %s: %s"
              % (name, len(missing), len(blocks), missing[0][0], first))
        sys.exit(1)
    sources = " and ".join(sorted({source for source, block in blocks}))
    found = "its block" if len(blocks) == 1 else "all %d blocks" % len(blocks)
    print("  %s: %s of RTL text found once in %s" % (name, found, sources))
EOF

# shellcheck disable=SC2086
prove west_sender_rate PASS west_sender_rate "prove 6" "" $sender_files
# shellcheck disable=SC2086
prove west_sender_rate_control "FAIL back_to_back" west_sender_rate "bmc 30" "-D CONTROL" $sender_files
# shellcheck disable=SC2086
prove return_bank_steps PASS return_bank_steps "prove 6" "" $edge_files
# shellcheck disable=SC2086
prove return_bank_steps_control "FAIL back_to_back" return_bank_steps "bmc 30" "-D CONTROL" $edge_files
# shellcheck disable=SC2086
prove west_steer_never PASS west_steer_never "prove 8" "" $steer_files
# shellcheck disable=SC2086
prove west_steer_never_control "FAIL two_entries" west_steer_never "bmc 30" "-D CONTROL" $steer_files
# shellcheck disable=SC2086
prove west_steer_never_any_west_rate "FAIL steered" west_steer_never "bmc 30" "-D WITHOUT_WEST_RATE" $steer_files
# shellcheck disable=SC2086
prove west_steer_never_any_return_bank "FAIL steered" west_steer_never "bmc 30" "-D WITHOUT_RETURN_STEPS" \
    $steer_files

# ----------------------------------------------------------------------------
# Equivalence of the column state
# ----------------------------------------------------------------------------

# $1 run name, $2 exit status it must reach (0 equivalent, 1 not), $3 mutant copy
compare() {
    local name=$1 expected=$2 copy=$3
    local start=$SECONDS verdict status
    verdict=$(tools/mutant_equivalence.sh "$out/$name" line_column_state line_column_state_mutant reset 2 \
        rtl/top/line_column_state.sv -- "$copy")
    status=$?
    if [ $status = "$expected" ]; then
        echo "  $name: ${verdict%% *} as it must be ($((SECONDS - start)) s)"
    else
        echo "  $name: ${verdict:-exit $status}, see $out/$name"
        failed=1
    fi
}

echo "Mutant 9, update_index[1] inverted at its hold input:"
compare column_state 0 "$out/line_column_state_mutant.sv"
compare column_state_control 1 "$out/control/line_column_state_mutant.sv"

# ----------------------------------------------------------------------------
# Edge-word pool and return queue in the top bench
# ----------------------------------------------------------------------------

echo "Top bench with the monitors of mutants 8, 18 and 92:"

runs=$(python3 -B - <<'EOF'
import json
import tomllib

design = json.load(open("design.json"))
with open("signoff/broom_lf.toml", "rb") as handle:
    signoff = tomllib.load(handle)
plusargs = list(design["bench"]["plusargs"])
for bench in signoff.get("extra_bench", []):
    plusargs += bench["plusargs"]
print(" ".join(argument.split("=", 1)[1] for argument in plusargs))
EOF
) || { echo "  cannot read the bench runs"; exit 1; }

sources=$(python3 -B -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module broom_lf_tb -Mdir "$out/bench" \
    $sources tb/models/*.sv tests/unit/asap7_cell_models.sv tb/broom_lf_tb.sv \
    tests/survivors/loader_pool_monitor.sv tests/survivors/return_queue_monitor.sv \
    tests/survivors/west_steer_monitor.sv > "$out/bench.log" 2>&1 \
    || { grep -m5 '%Error' "$out/bench.log"; echo "  the bench did not build, see $out/bench.log"; exit 1; }

failed_runs=0
for run in $runs; do
    log=$out/run_$run.log
    timeout 600 "$out/bench/Vbroom_lf_tb" +test="$run" > "$log" 2>&1 < /dev/null
    status=$?
    if grep -q '^\(POOL\|RETURNS\|SECOND\) FAIL' "$log"; then
        echo "  $run: $(grep -m1 '^\(POOL\|RETURNS\|SECOND\) FAIL' "$log")"
        failed_runs=$((failed_runs + 1))
    elif [ $status != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        echo "  $run: the run failed, see $log"
        failed_runs=$((failed_runs + 1))
    fi
done

# Longest wait of a pool word, shortest gap between words with levels, and
# the return queues' largest count and longest wait. A stopped run prints no
# figures, so they are summed only when all passed.
if [ $failed_runs != 0 ]; then
    failed=1
else
    summary=$(cat "$out"/run_*.log | python3 -B -c '
import re
import sys

wait, gap, words, later = 0, None, 0, 0
largest, held, lead, beats, engine1_beats, slot_beats, queues = 0, 0, None, 0, 0, 0, 0
engines, west_largest, overlaps, conflicts, on_one, steered = 0, 0, 0, 0, 0, 0
for line in sys.stdin:
    found = re.search(r"^STEER \S+: largest count (\d+), (\d+) cycles in one buffer, (\d+) conflicts, "
                      r"(\d+) beats onto one entry, (\d+) steered writes", line)
    if found:
        engines += 1
        west_largest = max(west_largest, int(found.group(1)))
        overlaps += int(found.group(2))
        conflicts += int(found.group(3))
        on_one += int(found.group(4))
        steered += int(found.group(5))
    found = re.search(r"longest wait (\d+) cycles, shortest gap between words with levels (-?\d+) cycles, "
                      r"(\d+) such words, (\d+) words in later slots", line)
    if found:
        wait = max(wait, int(found.group(1)))
        if int(found.group(2)) > 0:
            gap = int(found.group(2)) if gap is None else min(gap, int(found.group(2)))
        words += int(found.group(3))
        later += int(found.group(4))
    found = re.search(r"^RETURNS (\S+): largest count (\d+), longest wait (\d+) cycles, "
                      r"ready (-?\d+) cycles ahead at least, (\d+) returned beats, (\d+) into the slot", line)
    if found:
        queues += 1
        largest = max(largest, int(found.group(2)))
        held = max(held, int(found.group(3)))
        if int(found.group(4)) >= 0:
            lead = int(found.group(4)) if lead is None else min(lead, int(found.group(4)))
        beats += int(found.group(5))
        if ".u_engine1.u_shared_edge." in found.group(1):
            engine1_beats += int(found.group(5))
        slot_beats += int(found.group(6))
print(wait, gap if gap is not None else 0, words, later, queues, largest, held, lead if lead is not None else 0,
      beats, engine1_beats, slot_beats, engines, west_largest, overlaps, conflicts, on_one, steered)
')
    read -r longest shortest level_words later_words queues largest held lead beats engine1_beats slot_beats \
        engines west_largest overlaps conflicts on_one steered <<< "$summary"
    run_count=$(wc -w <<< "$runs")

    echo "Mutant 8, bit 25 of u_engine1.u_loader.slot_data[1] stuck at 0:"
    if [ "${level_words:-0}" -eq 0 ]; then
        echo "  no edge word with levels reached a loader"
        failed=1
    else
        echo "  $run_count runs: $level_words words with levels, all in slot 0, and $later_words" \
             "without levels in later slots. A word waited $longest cycles at most, and words with levels" \
             "came $shortest cycles apart at least."
    fi

    echo "Mutant 92, u_engine1.u_shared_edge.u_returns.g_slot[0].slot_enable stuck at 0:"
    if [ "${queues:-0}" -ne $((4 * run_count)) ] || [ "${engine1_beats:-0}" -eq 0 ]; then
        echo "  ${queues:-0} return queues reported, $((4 * run_count)) needed, with ${engine1_beats:-0}" \
             "beats returned by u_engine1"
        failed=1
    else
        echo "  $run_count runs: $beats beats returned ($engine1_beats by u_engine1), $slot_beats into a slot." \
             "A queue held $largest beat at most, a beat waited $held cycles at most, and ready had been high" \
             "for $lead cycles at least when a strip's first beat came."
    fi
fi

# ----------------------------------------------------------------------------
# Second entry of the west arrivals
# ----------------------------------------------------------------------------

# Mutant 18 shows only where a steered write takes the second entry. The
# watch counts steered writes in every top-level run, and a copy of the
# partition bench with the mutant in u_west_arrivals must stop on the
# second-entry check of the same monitor file in paced_return, where the west
# queue holds two entries.
echo "Mutant 18, bit 42 of u_engine2.u_west_arrivals.second stuck at 0:"
if [ $failed_runs != 0 ]; then
    echo "  no watch, since a top-level run failed"
elif [ "${engines:-0}" -ne $((4 * run_count)) ] || [ "${steered:-1}" -ne 0 ]; then
    echo "  ${engines:-0} engines reported, $((4 * run_count)) needed, with ${steered:-no} steered writes and" \
         "a west queue of ${west_largest:-no} entries at most"
    failed=1
else
    echo "  $run_count runs: the west queue held $west_largest entries at most; $on_one west beats came" \
         "while one entry was queued, both strips arrived into one buffer in $overlaps cycles, with" \
         "$conflicts conflicts on a bank and $steered steered writes"
fi

copy=$out/second_entry
mkdir -p "$copy"
tar cf - rtl tb tests/unit designs signoff | tar xf - -C "$copy"
python3 -B tests/survivors/second_entry_mutant.py "$copy" tests/survivors/west_steer_monitor.sv || failed=1

partition_sources=$(python3 -B tests/survivors/partition_sources.py) || exit 1

# shellcheck disable=SC2086
(cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lf_engine_pins_tb -Mdir obj $partition_sources tests/unit/asap7_cell_models.sv \
    tb/lf_engine_pins_tb.sv "$root/tests/survivors/west_steer_monitor.sv" > build.log 2>&1) \
    || { echo "  the partition bench with the mutant did not build, see $copy/build.log"; failed=1; }
if [ -x "$copy/obj/Vlf_engine_pins_tb" ]; then
    timeout 300 "$copy/obj/Vlf_engine_pins_tb" +test=paced_return > "$copy/run.log" 2>&1 < /dev/null
    first=$(grep -m1 -E 'BENCH FAIL|%Error' "$copy/run.log")
    if grep -qF "in lf_engine_pins_tb.dut.u_west_arrivals.u_second_entry_check:" <<< "$first"; then
        echo "  partition bench, paced_return with the mutant: stopped, ${first#*%Error: }"
    else
        echo "  partition bench, paced_return with the mutant: not stopped by the second-entry check:" \
             "${first:-no failure}"
        failed=1
    fi
fi

if [ $failed = 0 ]; then
    echo "Top survivors: PASS"
else
    echo "Top survivors: FAIL"
fi
exit $failed
