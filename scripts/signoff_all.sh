#!/usr/bin/env bash
# Sign-off of release 1.3's tile and top, then the project's own checks. Every
# step runs, and the last line counts the passed and failed ones.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

# The result of a command that ran in the background, for step
finished() {
  cat "$1"
  return "$2"
}

step() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log_dir/$name.log"
  fi
  grep -E "^SIGNOFF " "$log_dir/$name.log" | sed 's/^/    /'
}

# SIGN-OFF COMMAND
# Release 1.3's tile and top. SIGNOFF_RECORD=1 writes both levels' figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
# The tile first, since the top's levels check reads its run
step signoff-tile signoff run signoff/buffet_tile_edge.toml -j 8 "${record[@]}"
step signoff-top signoff run signoff/operand_buffet_edge.toml -j 8 "${record[@]}"

# Every configuration's row is in the record
if [ ${#record[@]} -gt 0 ]; then
  step record-rows python3 scripts/record_rows.py buffet_tile_edge operand_buffet_edge
fi

# OWN CHECKS
step outline-check make outline-check
step outline-check-release-1-2 make outline-check-release-1-2
step scan-shift-tile make edge-scan-shift-tile
step reset-xcheck make eco-reset-xcheck
step eco-bench make eco-bench
step eco-bench-sync make eco-bench-sync
step floorplan-check make respin-floorplan-check
step floorplan-demo make respin-floorplan-demo
step flat-timing make edge-flat-timing
step clock-branches make edge-clock-branches
step check-targets make edge-check-targets
step ir-sum make edge-ir-sum
step scan-shift make edge-scan-shift
step reset-xcheck-gates make edge-reset-xcheck-gates
step read-views make edge-read-views
step equiv make edge-equiv
step gates make edge-gates

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
