#!/usr/bin/env bash
# Usage: tests/directed.sh [-b COMMIT | -r RTL_DIR] [-d DEFINE] [-o DIR] [-t "RUN..."]
# Runs the directed runs of the top's testbench on the working tree's RTL, with
# -b on the RTL of COMMIT read from git, or with -r on a copy of the RTL in
# RTL_DIR (the ECO revision in build/eco/rtl). -d defines a macro for the
# bench and model (AGU_ECO for the ECO revision). The testbench is always the
# working tree's.
set -euo pipefail
cd "$(dirname "$0")/.."

base=
rtl_copy=
defines=()
out=build/directed
runs="storesahead writedrain scarceread releasedread storebusy pushreset shortreset resetpairs"
while [ $# -gt 0 ]; do
  case $1 in
    -b) base=$2; shift 2 ;;
    -r) rtl_copy=$2; shift 2 ;;
    -d) defines+=("+define+$2"); shift 2 ;;
    -o) out=$2; shift 2 ;;
    -t) runs=$2; shift 2 ;;
    *) echo "directed: unknown argument $1"; exit 2 ;;
  esac
done

# TOOLS
for tool in git verilator jq; do
  command -v "$tool" >/dev/null || { echo "directed: missing tool $tool"; exit 2; }
done

# SOURCES
mkdir -p "$out"
mapfile -t bench < <(jq -r '.bench.files[]' designs/agu_top.json)
if [ -n "$rtl_copy" ]; then
  rtl=()
  for file in $(jq -r '.files[]' designs/agu_top.json); do
    [ -f "$rtl_copy/$(basename "$file")" ] || { echo "directed: $file not in $rtl_copy"; exit 2; }
    rtl+=("$rtl_copy/$(basename "$file")")
  done
  macros=("$rtl_copy"/macros/*.v)
  echo "directed: RTL of $rtl_copy"
elif [ -z "$base" ]; then
  mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
  macros=(rtl/macros/*.v)
else
  rtl_dir=$out/rtl
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir/macros"
  mapfile -t files < <(git show "$base:designs/agu_top.json" | jq -r '.files[]')
  [ "${#files[@]}" -gt 0 ] || { echo "directed: no RTL files for $base"; exit 2; }
  rtl=()
  for file in "${files[@]}"; do
    git show "$base:$file" > "$rtl_dir/$(basename "$file")" || { echo "directed: $file not in $base"; exit 2; }
    rtl+=("$rtl_dir/$(basename "$file")")
  done
  macros=()
  for file in $(git ls-tree --name-only "$base" rtl/macros/); do
    git show "$base:$file" > "$rtl_dir/macros/$(basename "$file")"
    macros+=("$rtl_dir/macros/$(basename "$file")")
  done
  echo "directed: RTL of $base read into $rtl_dir"
fi
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "directed: no files in designs/agu_top.json"; exit 2; }

# BUILD
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module agu_top_tb --Mdir "$out/obj" -o bench \
  --output-split 20000 --output-split-cfuncs 1000 -j "${THREADS:-2}" -MAKEFLAGS OPT_FAST=-O0 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  "${defines[@]}" -Imodel -Itb "${macros[@]}" tb/kit/ICGx1_ASAP7_75t_R.v "${rtl[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "directed: build failed"; exit 2; }
echo "directed: built in $((SECONDS - start)) s"

# RUN
# A run passes on its last line BENCH PASS, as in sign-off. Otherwise its
# first error is shown.
failed=0
for run in $runs; do
  start=$SECONDS
  log=$out/$run.log
  "$out/obj/bench" "+test=$run" +period_ns=0.943 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "directed: $run PASS ($((SECONDS - start)) s)"
  else
    echo "directed: $run FAIL ($((SECONDS - start)) s), $(grep -m 1 '^cycles [0-9]*, ' "$log" || echo 'no end'), log $log"
    grep -m 1 '^ERROR' "$log" || tail -n 3 "$log"
    failed=1
  fi
done
exit $failed
