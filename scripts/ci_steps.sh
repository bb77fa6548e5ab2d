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
  step top design-bench-top signoff run signoff/operand_buffet.toml --only lock,design,bench -j 4 --out build/signoff/ci_operand_buffet
  step top mutants-top signoff run signoff/operand_buffet.toml --only mutants -j 4 --out build/signoff/ci_mutants_top
  step top coverage-top signoff run signoff/operand_buffet.toml --only coverage -j 4 --out build/signoff/ci_coverage_top
}

tile_function() {
  step tile design-bench-tile signoff run signoff/buffet_tile.toml --only lock,design,bench -j 4 --out build/signoff/ci_buffet_tile
  step tile mutants-tile signoff run signoff/buffet_tile.toml --only mutants -j 4 --out build/signoff/ci_mutants_tile
}

small_checks() {
  step small eco-sources make eco-sources
  step small lock signoff lock
  step small model-tests python3 -m pytest -q -p no:cacheprovider tests/test_model.py
  step small reset-xcheck make reset-xcheck
  step small reset-xcheck-demo make reset-xcheck-demo
  step small bench-depth12 signoff run signoff/operand_buffet_depth12.toml --only lock,design,bench -j 2 --out build/signoff/ci_depth12
  step small eco-bench make eco-bench
  step small eco-bench-sync make eco-bench-sync
  step small design-bench-eco signoff run signoff/operand_buffet_eco.toml --only lock,design,bench -j 2 --out build/signoff/ci_eco
}

# The hand-off set's layouts: the tile, release 1.2's respin top and release 1.3's edge stages.
# Sign-off's early runs start as soon as their placed layout is there.
early() {
  while [ ! -e "$(dirname "$2")/cts.stamp" ] && [ ! -e "$log_dir/layout.stopped" ]; do sleep 10; done
  step "early_$1" "early-$1" signoff run "$3" --early "$2" -j 2 --out "build/signoff/ci_early_$1"
}

layout() {
  step layout flow-tile make flow-buffet_tile-final flow-views
  step layout respin-flow make respin-flow respin-views
  step layout edge-layout make edge-layout
  step layout flow-results python3 scripts/check_flow.py --level buffet_tile --level operand_buffet_respin \
    --level buffet_tile_edge:edge_eco.log --level operand_buffet_edge:edge_eco.log
  step layout outline-check make outline-check
  step layout outline-check-release-1-2 make outline-check-release-1-2
  step layout floorplan-check make respin-floorplan-check
  step layout scan-shift make edge-scan-shift-tile edge-scan-shift
  step layout scan-shift-demo make scan-shift-demo
  step layout equiv-tile make equiv-tile
  step layout respin-equiv make respin-equiv
  step layout edge-equiv make edge-equiv
  step layout edge-gates make edge-gates
}

top_function &
tile_function &
small_checks &
layout &
early tile build/flow/buffet_tile/place.def signoff/buffet_tile.toml &
early top build/flow/operand_buffet_respin/place.def signoff/operand_buffet_respin.toml &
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
