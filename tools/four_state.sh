#!/bin/bash
# ============================================================================
# four_state.sh
# Four-state simulation hook
# ============================================================================
#
# Usage: tools/four_state.sh TOP FILE_LIST LOG
# Runs the bench from the project's root, with registers starting unknown.
# Exit 0 when the run ends without an error.

set -u -o pipefail

top=$1
file_list=$2
log=$3

poppy sim -f "$file_list" --top "$top" --seed 1 > "$log" 2>&1
