#!/usr/bin/env bash
# Runs the landing checks in four groups side by side, keeps going after a
# failure, and ends with one summary line. A step that cannot run counts as
# failed, and so does every step after a failed one in its group.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local group=$1
  local name=$2
  shift 2
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if [ -e "$log_dir/$group.stopped" ]; then
    echo "FAIL $name (not run: an earlier step of its group failed)" >> "$log_dir/$group.results"
    return
  fi
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$log_dir/$group.results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $log" >> "$log_dir/$group.results"
    touch "$log_dir/$group.stopped"
  fi
}

# Steps that share nothing run on their own; signoff runs take 4 cores each
top_function() {
  step top design-bench-top signoff run signoff/operand_buffet_lp.toml --only lock,design,bench -j 4 --out build/signoff/ci_operand_buffet
  step top mutants-top signoff run signoff/operand_buffet_lp.toml --only mutants -j 4 --out build/signoff/ci_mutants_top
  step top coverage-top signoff run signoff/operand_buffet_lp.toml --only coverage -j 4 --out build/signoff/ci_coverage_top
}

tile_function() {
  step tile design-bench-tile signoff run signoff/buffet_tile_lp.toml --only lock,design,bench -j 4 --out build/signoff/ci_buffet_tile
  step tile mutants-tile signoff run signoff/buffet_tile_lp.toml --only mutants -j 4 --out build/signoff/ci_mutants_tile
}

small_checks() {
  step small lock signoff lock
  step small model-tests python3 -m pytest -q -p no:cacheprovider tests/test_model.py
  step small reset-xcheck make lp-reset-xcheck
  step small reset-xcheck-demo make reset-xcheck-demo
  step small bench-depth12 signoff run signoff/operand_buffet_depth12.toml --only lock,design,bench -j 2 --out build/signoff/ci_depth12
  step small eco-bench make lp-eco-bench
  step small eco-bench-sync make lp-eco-bench-sync
  step small port-traces make lp-port-traces
  step small port-traces-demo make lp-port-traces-demo
  step small fill-gate make lp-fill-gate
  step small fill-gate-demo make lp-fill-gate-demo
  step small read-reset make lp-read-reset
  step small read-reset-demo make lp-read-reset-demo
}

# The hand-off set's layouts: release 1.5's tile and top. Sign-off's early runs start as soon as
# their placed layout is there. The respin flow's layouts, which the outline check must fail, follow.
early() {
  while [ ! -e "$(dirname "$2")/cts.stamp" ] && [ ! -e "$log_dir/layout.stopped" ]; do sleep 10; done
  step "early_$1" "early-$1" signoff run "$3" --early "$2" -j 2 --out "build/signoff/ci_early_$1"
}

layout() {
  step layout lp-tile make lp-tile
  step layout lp-top make lp-top
  step layout flow-results python3 scripts/check_flow.py --level buffet_tile_lp --level operand_buffet_lp
  step layout outline-check make outline-check-lp
  step layout floorplan-check make lp-floorplan-check
  step layout scan-shift make lp-scan-shift-tile lp-scan-shift
  step layout equiv-tile make lp-equiv-tile
  step layout equiv make lp-equiv
  step layout gates make lp-gates
  step layout outline-check-demo make outline-check-lp-demo
  step layout outline-check-release-1-2 make outline-check-release-1-2
  step layout scan-shift-demo make scan-shift-demo
}

# The patched sources come first: release 1.5's design files, its synthesis and its benches read
# them, and two groups that made them at once would patch one copy twice
step small eco-sources make eco-sources

top_function &
tile_function &
small_checks &
layout &
early tile build/flow/buffet_tile_lp/place.def signoff/buffet_tile_lp.toml &
early top build/flow/operand_buffet_lp/place.def signoff/operand_buffet_lp.toml &
wait

passed=0
failed=0
for group in small top tile layout early_tile early_top; do
  if [ ! -s "$log_dir/$group.results" ]; then
    echo "FAIL group $group left no results"
    failed=$((failed + 1))
    continue
  fi
  while read -r line; do
    echo "$line"
    case $line in
      PASS*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done < "$log_dir/$group.results"
done
for log in "$log_dir"/*.log; do
  if grep -q "^FAIL $(basename "$log" .log) " "$log_dir"/*.results; then
    echo "--- last lines of $log"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
