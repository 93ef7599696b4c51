#!/usr/bin/env bash
# A merge partition whose same-line check has lost the bypass of the write being applied.
# The testbench's +test=ordering run must fail on it in its write bypass trials.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/bench_bypass/no_bypass}
source=rtl/merge_check.v
mkdir -p "$out"
sed 's/^\( *assign bypass_hit\[l\] = \).*;$/\11'"'"'b0;/' "$source" > "$out/merge_check.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
changed=$(diff "$source" "$out/merge_check.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "merge_no_write_bypass: expected to change one line of $source, changed $changed"
  exit 1
fi
echo "merge_no_write_bypass: $out/merge_check.v never compares a read with the write being applied"

# BUILD
for tool in verilator jq; do
  command -v "$tool" >/dev/null || { echo "merge_no_write_bypass: missing tool $tool"; exit 2; }
done
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
mapfile -t bench < <(jq -r '.bench.files[]' designs/agu_top.json)
for index in "${!rtl[@]}"; do
  [ "${rtl[$index]}" = "$source" ] && rtl[$index]=$out/merge_check.v
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module agu_top_tb --Mdir "$out/obj" -o bench \
  --output-split 20000 --output-split-cfuncs 1000 -j "${THREADS:-2}" -MAKEFLAGS OPT_FAST=-O0 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Irtl -Imodel -Itb rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v "${rtl[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "merge_no_write_bypass: build failed"; exit 2; }

# RUN
"$out/obj/bench" +test=ordering +period_ns=0.943 > "$out/ordering.log" 2>&1 || true
grep '^write bypass\|^ERROR' "$out/ordering.log" || true
if grep -q '^BENCH PASS' "$out/ordering.log"; then
  echo "merge_no_write_bypass: the ordering run passed without the bypass"
  exit 1
elif grep -q '^ERROR .*write bypass trial' "$out/ordering.log"; then
  echo "merge_no_write_bypass: the ordering run rejects the missing bypass, as it must"
else
  tail -20 "$out/ordering.log"
  echo "merge_no_write_bypass: the ordering run failed for another reason"
  exit 1
fi
