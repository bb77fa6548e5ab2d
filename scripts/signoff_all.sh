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
# The tile first, since both tops' levels check reads its run, then the two tops side by side.
# The ECO top starts ten minutes later, so the two runs do not write runs/signoff.csv at once.
step signoff-tile signoff run signoff/buffet_tile.toml -j 8 "${record[@]}"
signoff run signoff/operand_buffet.toml -j 7 "${record[@]}" > "$log_dir/signoff-top.out" 2>&1 &
top_job=$!
sleep "${SIGNOFF_STAGGER:-600}"
signoff run signoff/operand_buffet_eco.toml -j 7 "${record[@]}" > "$log_dir/signoff-eco.out" 2>&1 &
eco_job=$!
wait $top_job
top_status=$?
wait $eco_job
eco_status=$?
step signoff-top finished "$log_dir/signoff-top.out" $top_status
step signoff-eco finished "$log_dir/signoff-eco.out" $eco_status

# Every configuration's row is in the record
if [ ${#record[@]} -gt 0 ]; then
  step record-rows python3 scripts/record_rows.py buffet_tile operand_buffet operand_buffet_eco
fi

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
