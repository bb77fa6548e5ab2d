#!/usr/bin/env bash
# Sign-off of the tile and the respin top, then the project's own checks. Every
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
# SIGNOFF_RECORD=1 writes both levels' figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
# The tile first, since the top's levels check reads its run
step signoff-tile signoff run signoff/buffet_tile.toml -j 8 "${record[@]}"
step signoff-top signoff run signoff/operand_buffet_respin.toml -j 8 "${record[@]}"

# Every configuration's row is in the record
if [ ${#record[@]} -gt 0 ]; then
  step record-rows python3 scripts/record_rows.py buffet_tile operand_buffet_respin
fi

# OWN CHECKS
step scan-shift-tile make scan-shift-buffet_tile
step reset-xcheck make eco-reset-xcheck
step eco-bench make eco-bench
step eco-bench-sync make eco-bench-sync
step respin-floorplan-check make respin-floorplan-check
step respin-floorplan-demo make respin-floorplan-demo
step respin-flat-timing make respin-flat-timing
step respin-check-targets make respin-check-targets
step respin-ir-sum make respin-ir-sum
step respin-scan-shift make respin-scan-shift
step respin-reset-xcheck-gates make respin-reset-xcheck-gates
step respin-read-views make respin-read-views
step respin-equiv make respin-equiv
step respin-gates make respin-gates

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
