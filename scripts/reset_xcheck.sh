#!/usr/bin/env bash
# Usage: scripts/reset_xcheck.sh [-o DIR] [-D NAME[=VALUE]] [FILE...]
# A FILE replaces the RTL file of the same name, or is added when none matches.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
defines=()
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -D) defines+=("-D$2"); shift 2 ;;
    -D*) defines+=("$1"); shift ;;
    *) extra+=("$1"); shift ;;
  esac
done

# TOOLS
for tool in iverilog vvp jq; do
  command -v "$tool" >/dev/null || { echo "reset_xcheck: missing tool $tool"; exit 2; }
done

# SOURCES
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
[ "${#rtl[@]}" -gt 0 ] || { echo "reset_xcheck: no RTL files in designs/agu_top.json"; exit 2; }
rtl+=(rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v)

for file in "${extra[@]}"; do
  [ -f "$file" ] || { echo "reset_xcheck: missing file $file"; exit 2; }
  replaced=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$file")" ]; then
      echo "reset_xcheck: ${rtl[$index]} replaced by $file"
      rtl[$index]=$file
      replaced=1
    fi
  done
  [ "$replaced" -eq 1 ] || rtl+=("$file")
done

for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "reset_xcheck: missing file $file"; exit 2; }
done

# BUILD AND RUN
mkdir -p "$out"
iverilog -g2012 -s reset_xcheck "${defines[@]}" -o "$out/reset_xcheck.vvp" \
  "${rtl[@]}" tests/reset_xcheck.sv > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"; echo "reset_xcheck: compile failed"; exit 2; }

status=0
vvp -n "$out/reset_xcheck.vvp" > "$out/reset_xcheck.log" 2>&1 || status=$?
cat "$out/reset_xcheck.log"

# A run that stops before its summary is a failure, whatever vvp returned.
if ! grep -q '^reset_xcheck unknown_outputs ' "$out/reset_xcheck.log"; then
  echo "reset_xcheck: no summary, the run did not finish"
  exit 2
fi
if [ "$status" -ne 0 ] || ! grep -q '^reset_xcheck PASS$' "$out/reset_xcheck.log"; then
  exit 1
fi
