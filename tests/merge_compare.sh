#!/usr/bin/env bash
# Usage: tests/merge_compare.sh [-b COMMIT] [-o DIR] [-c CYCLES] [-s "SEED..."] [FILE...]
# A FILE replaces the merge RTL file of the same name on the new side.
set -euo pipefail
cd "$(dirname "$0")/.."

base=3091ec4
out=build/merge_compare
cycles=1000000
seeds=1
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    -b) base=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    -c) cycles=$2; shift 2 ;;
    -s) seeds=$2; shift 2 ;;
    *) extra+=("$1"); shift ;;
  esac
done

# TOOLS
for tool in git verilator jq; do
  command -v "$tool" >/dev/null || { echo "merge_compare: missing tool $tool"; exit 2; }
done

# NEW SIDE
mapfile -t new < <(jq -r '.files[]' designs/agu_merge.json)
[ "${#new[@]}" -gt 0 ] || { echo "merge_compare: no RTL files in designs/agu_merge.json"; exit 2; }
for file in "${extra[@]}"; do
  [ -f "$file" ] || { echo "merge_compare: missing file $file"; exit 2; }
  replaced=0
  for index in "${!new[@]}"; do
    if [ "$(basename "${new[$index]}")" = "$(basename "$file")" ]; then
      echo "merge_compare: ${new[$index]} replaced by $file"
      new[$index]=$file
      replaced=1
    fi
  done
  [ "$replaced" -eq 1 ] || { echo "merge_compare: $file replaces no merge RTL file"; exit 2; }
done

# OLD SIDE
# The files of the base commit are read from git and every module they
# declare gets the prefix old_, so that both partitions elaborate together.
old_dir=$out/old
rm -rf "$old_dir"
mkdir -p "$old_dir"
mapfile -t old < <(git show "$base:designs/agu_merge.json" | jq -r '.files[]')
[ "${#old[@]}" -gt 0 ] || { echo "merge_compare: no RTL files for $base"; exit 2; }
for file in "${old[@]}"; do
  git show "$base:$file" > "$old_dir/$(basename "$file")" || { echo "merge_compare: $file not in $base"; exit 2; }
done
modules=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$old_dir"/*.v | sort -u | paste -sd '|')
sed -E -i "s/\\b($modules)\\b/old_\\1/g" "$old_dir"/*.v
echo "merge_compare: $base read into $old_dir, modules renamed: ${modules//|/ }"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module merge_compare_tb --Mdir "$out/obj" -o bench -j "${THREADS:-2}" \
  rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v "${new[@]}" "$old_dir"/*.v tests/merge_compare_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "merge_compare: build failed"; exit 2; }

# RUN
# One run a seed, each of the given length, and all must pass.
failed=0
for seed in $seeds; do
  start=$SECONDS
  "$out/obj/bench" +cycles="$cycles" +seed="$seed" > "$out/run_$seed.log" 2>&1 || true
  grep -v '^- ' "$out/run_$seed.log"
  echo "merge_compare: seed $seed, $((SECONDS - start)) s"
  grep -q '^COMPARE PASS' "$out/run_$seed.log" || failed=1
done
exit $failed
