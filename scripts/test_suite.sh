#!/usr/bin/env bash
# Runs the checks of every landing and ends with 'N passed, N failed'.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/results"
threads="${CI_THREADS:-4}"

# Every make below must see one thread count, because the layout stamps hold
# it and a make with another count would rewrite them under a running one.
export THREADS=$threads

# One check: its log, and a result line that the summary reads.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" >"$out/results/$name"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log" >"$out/results/$name"
  fi
  cat "$out/results/$name"
}

# signoff exits 0 on OPEN and PARTIAL too; the verdict line decides.
signoff_step() {
  signoff "$@" | tee /dev/stderr | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# TOOLS
tools() {
  local missing=0
  for tool in signoff verilator yosys openroad sta iverilog klayout; do
    if ! command -v "$tool"; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  return $missing
}
step tools tools
step lock signoff lock

# FUNCTION OF EVERY LEVEL
function_level() {
  step "function_$1" signoff_step run "signoff/$1.toml" -j 2 \
    --only "${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out "$out/so_function_$1"
}

function_checks() {
  function_level agu_top &
  function_level agu_lane &
  function_level agu_merge &
  wait
  step reset_xcheck make reset-xcheck
  step reset_xcheck_bad_input make reset-xcheck-bad
  step reset_xcheck_credit_bad_input make reset-xcheck-credit-bad
  step clock_gate_assert make clock-gate-assert
  step clock_gate_bad_input make clock-gate-assert-bad
  step read_latency make read-latency
  step read_latency_bad_input make read-latency-bad
  step bench_bypass_bad_input make bench-bypass-bad
}

# LANE THROUGH GLOBAL PLACEMENT
lane_flow() {
  step flow_agu_lane make ci-flow
  step floorplan_bad_input make check-floorplan-bad
  step early_agu_lane signoff_step run signoff/agu_lane.toml -j 2 \
    --early build/agu_lane/3_1_global.odb --out "$out/so_early_agu_lane"
}

# SYNTHESIZED MERGE PARTITION AND TOP
netlists() {
  step synth_agu_merge make synth-agu_merge
  step early_agu_merge signoff_step run signoff/agu_merge.toml -j 2 \
    --early build/agu_merge/1_synth.v --out "$out/so_early_agu_merge"
  step synth_agu_top make top-synth
  step early_agu_top signoff_step run signoff/agu_top.toml -j 2 \
    --early build/agu_top/1_synth.v --out "$out/so_early_agu_top"
}

# ECO REVISION
# The ECO configurations' lock, design and bench checks on the patched copy,
# one level after another with one job each. Their mutants and coverage run
# outside CI (make eco-signoff-function).
eco_function() {
  step eco_rtl make eco-rtl
  for config in agu_lane_eco agu_merge_eco agu_top_eco; do
    step "function_$config" signoff_step run "signoff/$config.toml" -j 1 \
      --only lock,design,bench --out "$out/so_function_$config"
  done
}

function_checks &
lane_flow &
netlists &
eco_function &
wait

# SUMMARY
passed=$(cat "$out"/results/* | grep -c '^PASS')
failed=$(cat "$out"/results/* | grep -c '^FAIL')
for result in "$out"/results/*; do
  if grep -q '^FAIL' "$result"; then
    name=$(basename "$result")
    echo "---- $name"
    tail -n 30 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
