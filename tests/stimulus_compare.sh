#!/usr/bin/env bash
# Usage: tests/stimulus_compare.sh -c CHECKOUT [-d DEFINE] [-o DIR] [-t "RUN..."]
# Builds the top's testbench of CHECKOUT and that of the working tree, both on
# the working tree's RTL with tests/stimulus_trace.sv bound into agu_top, runs
# each run on both and compares what they drive into the block, cycle by
# cycle. -d defines a macro for the working tree's build alone. Exits 1 when
# a run differs or leaves no trace.
set -euo pipefail
cd "$(dirname "$0")/.."

checkout=
defines=()
out=build/stimulus
runs=
while [ $# -gt 0 ]; do
  case $1 in
    -c) checkout=$2; shift 2 ;;
    -d) defines+=("+define+$2"); shift 2 ;;
    -o) out=$2; shift 2 ;;
    -t) runs=$2; shift 2 ;;
    *) echo "stimulus: unknown argument $1"; exit 2 ;;
  esac
done
[ -d "$checkout/tb" ] || { echo "stimulus: no testbench in checkout '$checkout'"; exit 2; }
if [ -z "$runs" ]; then
  runs="$(jq -r '.bench.plusargs[]' designs/agu_top.json | sed 's/^+test=//' | tr '\n' ' ')"
  runs+="storesahead writedrain scarceread storebusy pushreset shortreset resetpairs"
fi

# BUILD
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
build() {
  local name=$1 root=$2
  shift 2
  local bench=()
  for file in $(jq -r '.bench.files[]' "$root/designs/agu_top.json"); do
    bench+=("$root/$file")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module agu_top_tb --Mdir "$out/$name" -o bench \
    --output-split 20000 --output-split-cfuncs 1000 -j "${THREADS:-2}" -MAKEFLAGS OPT_FAST=-O0 \
    -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 "$@" \
    -I"$root/model" -I"$root/tb" rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v "${rtl[@]}" "${bench[@]}" \
    tests/stimulus_trace.sv > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; echo "stimulus: $name build failed"; exit 2; }
}

mkdir -p "$out"
start=$SECONDS
build base "$checkout"
build new . "${defines[@]}"
echo "stimulus: built in $((SECONDS - start)) s"

# RUN AND COMPARE
# The two builds of a run go at once. A trace that matches is removed.
differ=0
for run in $runs; do
  rm -f "$out/$run.base.trace" "$out/$run.new.trace"
  for name in base new; do
    "$out/$name/bench" "+test=$run" +period_ns=0.943 "+stimulus=$out/$run.$name.trace" \
      > "$out/$run.$name.log" 2>&1 &
  done
  wait
  verdicts="$(grep -v '^- ' "$out/$run.base.log" | tail -n 1), $(grep -v '^- ' "$out/$run.new.log" | tail -n 1)"
  if [ ! -s "$out/$run.base.trace" ] || [ ! -s "$out/$run.new.trace" ]; then
    echo "stimulus: $run NO TRACE ($verdicts)"
    differ=1
  elif cmp -s "$out/$run.base.trace" "$out/$run.new.trace"; then
    echo "stimulus: $run SAME, $(wc -l < "$out/$run.new.trace") lines ($verdicts)"
    rm "$out/$run.base.trace" "$out/$run.new.trace"
  else
    echo "stimulus: $run DIFFERS ($verdicts)"
    diff "$out/$run.base.trace" "$out/$run.new.trace" | head -n 6 | cut -c 1-160 || true
    differ=1
  fi
done
exit $differ
