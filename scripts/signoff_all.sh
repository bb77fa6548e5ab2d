#!/usr/bin/env bash
# Sign-off of release 1.5's tile and top, and the project's own checks. Every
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
# Release 1.5's tile, then its top beside the own checks that read neither run. SIGNOFF_RECORD=1
# writes both levels' figures to runs/signoff.csv.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
# The tile first, since the top's levels and power checks read its run
step signoff-tile signoff run signoff/buffet_tile_lp.toml -j 8 "${record[@]}"
signoff run signoff/operand_buffet_lp.toml -j 8 "${record[@]}" > "$log_dir/top.run" 2>&1 &
top=$!

# OWN CHECKS
# One at a time beside the top's run
step outline-check make outline-check-lp
step outline-check-demo make outline-check-lp-demo
step outline-check-release-1-2 make outline-check-release-1-2
step floorplan-check make lp-floorplan-check
step floorplan-demo make respin-floorplan-demo RESPIN_FLOW=build/flow/operand_buffet_lp
step reset-xcheck make lp-reset-xcheck
step eco-bench make lp-eco-bench
step eco-bench-sync make lp-eco-bench-sync
step port-traces make lp-port-traces
step port-traces-demo make lp-port-traces-demo
step fill-gate make lp-fill-gate
step fill-gate-demo make lp-fill-gate-demo
step scan-shift-tile make lp-scan-shift-tile
step scan-shift make lp-scan-shift
step reset-xcheck-gates make lp-reset-xcheck-gates
step read-views make lp-read-views
step equiv-tile make lp-equiv-tile
step equiv make lp-equiv
step gates make lp-gates
step flat-timing make lp-flat-timing
step clock-branches make lp-clock-branches

# CHECKS ON BOTH RUNS
wait "$top"
step signoff-top finished "$log_dir/top.run" $?
step check-targets make lp-check-targets
step ir-sum make lp-ir-sum
if [ ${#record[@]} -gt 0 ]; then
  step record-rows python3 scripts/record_rows.py buffet_tile_lp operand_buffet_lp
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
