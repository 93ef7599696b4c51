#!/usr/bin/env bash
# Usage: scripts/merge_lines.sh [-o DIR] [-t "RUN..."] [FILE...]
# A FILE replaces the RTL file of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/own/merge_lines
runs="stores credits unaligned corereset ahberrors ordering random"
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -t) runs=$2; shift 2 ;;
    *) extra+=("$1"); shift ;;
  esac
done

# TOOLS
for tool in verilator jq; do
  command -v "$tool" >/dev/null || { echo "merge_lines: missing tool $tool"; exit 2; }
done

# SOURCES
# The top's bench and RTL, with the checker bound into merge_pending. The
# signoff bench reaches nothing inside the design, so the checker is built
# only here.
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
mapfile -t bench < <(jq -r '.bench.files[]' designs/agu_top.json)
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "merge_lines: no files in designs/agu_top.json"; exit 2; }

for file in "${extra[@]}"; do
  [ -f "$file" ] || { echo "merge_lines: missing file $file"; exit 2; }
  replaced=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$file")" ]; then
      echo "merge_lines: ${rtl[$index]} replaced by $file"
      rtl[$index]=$file
      replaced=1
    fi
  done
  [ "$replaced" -eq 1 ] || { echo "merge_lines: $file replaces no RTL file"; exit 2; }
done

# BUILD
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module agu_top_tb --Mdir "$out/obj" -o bench \
  --output-split 20000 --output-split-cfuncs 1000 -j "${THREADS:-2}" -MAKEFLAGS OPT_FAST=-O0 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Irtl -Imodel -Itb rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v "${rtl[@]}" "${bench[@]}" \
  tests/check_merge_lines.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "merge_lines: build failed"; exit 2; }

# RUN
# Every run must end with BENCH PASS, raise no checker error and grant drains.
failed=0
for run in $runs; do
  start=$SECONDS
  log=$out/$run.log
  "$out/obj/bench" "+test=$run" +period_ns=0.943 > "$log" 2>&1 || true
  if grep -q 'merge_lines: entry\|merge_lines: drain' "$log"; then
    grep -m 1 'merge_lines: entry\|merge_lines: drain' "$log"
    echo "merge_lines: $run FAIL, the copy differs from the tags ($((SECONDS - start)) s)"
    failed=1
  elif ! grep -q '^BENCH PASS' "$log"; then
    tail -5 "$log"
    echo "merge_lines: $run FAIL, the bench did not pass ($((SECONDS - start)) s)"
    failed=1
  elif grep -q 'merge_lines: [0-9]* held entry cycles and 0 granted drains checked' "$log" \
      || ! grep -q 'merge_lines: [0-9]* held entry cycles' "$log"; then
    echo "merge_lines: $run FAIL, no drain was checked ($((SECONDS - start)) s)"
    failed=1
  else
    echo "$(grep -h 'merge_lines: [0-9]* held' "$log"), $run PASS ($((SECONDS - start)) s)"
  fi
done
exit $failed
