#!/usr/bin/env bash
# Sign-off of the tile, the released top and the ECO top, then the project's own checks. Every
# step runs, and the last line counts the passed and failed ones.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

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
step signoff-tile signoff run signoff/buffet_tile.toml -j 8 "${record[@]}"
step signoff-top signoff run signoff/operand_buffet.toml -j 8 "${record[@]}"
step signoff-eco signoff run signoff/operand_buffet_eco.toml -j 8 "${record[@]}"

# OWN CHECKS
step flat-timing make flat-timing
step check-targets make check-targets
step ir-sum python3 scripts/ir_sum.py
step ir-pictures make ir-pictures
step scan-shift make scan-shift
step reset-xcheck make reset-xcheck
step reset-xcheck-gates make reset-xcheck-gates
step equiv make equiv
step read-views make read-views

# OWN CHECKS ON THE ECO TOP
step eco-bench make eco-bench
step eco-flat-timing make eco-flat-timing
step eco-check-targets make eco-check-targets
step eco-ir-sum make eco-ir-sum
step eco-scan-shift make eco-scan-shift
step eco-reset-xcheck make eco-reset-xcheck
step eco-reset-xcheck-gates make eco-reset-xcheck-gates
step eco-equiv make eco-equiv
step eco-read-views make eco-read-views

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
