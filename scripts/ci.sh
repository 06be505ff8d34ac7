#!/bin/bash
# Runs every CI step, prints one line per step and a closing count.
set -u

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), log $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A project check that misses passes only when signoff/pending lists its key,
# and a listed key whose check passes fails until its row is removed.
pending_check() {
  local key="$1"
  shift
  local listed=0
  grep -q "^$key " signoff/pending && listed=1
  if "$@"; then
    [ "$listed" -eq 0 ] || { echo "$key passes: remove its row from signoff/pending"; return 1; }
  else
    [ "$listed" -eq 1 ] || return 1
    echo "missed, listed in signoff/pending under $key"
  fi
}

# A sign-off run passes when its verdict is PARTIAL or OPEN.
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "$out"
}

# FUNCTION
# The bench and mutants run beside the flow, which keeps its own threads.
(
  step model_tests python3 -m pytest -q model
  step booth_exhaustive make booth-exhaustive
  step booth_exhaustive_fault make booth-exhaustive-fault
  step slice_function signoff_step build/signoff/ci-hma_slice signoff/hma_slice.toml --only lock,design,bench,coverage,mutants -j 4
  step tile_function signoff_step build/signoff/ci-hma_tile signoff/hma_tile.toml --only lock,design,bench,coverage,mutants -j 4
  step release_1_1_function make eco2-bench ECO2_BENCH_CHECKS=lock,design,bench,coverage
  step release_1_1_mutants make eco2-mutants
  step release_1_2_function make eco4-bench ECO4_BENCH_CHECKS=lock,design,bench,coverage
  step release_1_2_mutants make eco4-mutants
  step release_1_3_function make eco5-bench ECO5_BENCH_CHECKS=lock,design,bench,coverage
  step release_1_3_unit make eco5-regs-unit
  step release_1_3_mutants make eco5-mutants
  echo "$passed $failed ${failures[*]:-}" > build/ci/function.result
) &
function_job=$!

# FLOW, at full size at both levels, through detailed routing, the ECO stage
# and the GDS
step flow make gds
step slice_floorplan python3 scripts/check_floorplan.py hma_slice build/hma_slice/place.def
step tile_floorplan python3 scripts/check_floorplan.py hma_tile build/hma_tile/place.def
for level in hma_slice hma_tile; do
  for stage in place route final; do
    step "${level}_${stage}_reports" python3 scripts/check_flow.py "$level" "$stage"
  done
done
step slice_early signoff_step build/signoff/ci-hma_slice.early signoff/hma_slice.toml --early build/hma_slice/place.def
step tile_early signoff_step build/signoff/ci-hma_tile.early signoff/hma_tile.toml --early build/hma_tile/place.def
step equivalence make equiv

# THE PROJECT'S OWN CHECKS on the final layouts, each with its bad input
step scan_and_reset_simulation make simcheck
step scan_and_reset_faults make simcheck-fault
step flat_timing_clocks_slvt make timing-checks
step flat_timing_faults make timing-faults
step sram_power pending_check sram_power make sram-power
step sram_power_fault make sram-power-fault
step tile_drop_fault make tile-ir-fault
step tile_drop_standin_fault make tile-drop-standin-fault
step banned_cells_fault make banned-cells-fault
step frozen_items_fault make kit-eco-frozen-fault
step bench_write_buffer_fault make bench-write-buffer-fault
step bench_snapshot_fault make bench-snapshot-fault
step tile_bump_sources python3 scripts/tile_bumps.py build/hma_tile/floorplan.def --check signoff/hma_tile.bumps.toml

wait "$function_job"
read -r function_passed function_failed function_failures < build/ci/function.result || true
passed=$((passed + ${function_passed:-0}))
failed=$((failed + ${function_failed:-1}))
[ -n "${function_failures:-}" ] && failures+=($function_failures)

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
