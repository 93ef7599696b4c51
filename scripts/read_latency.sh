#!/usr/bin/env bash
# Usage: scripts/read_latency.sh [-o DIR] [FILE...]
# A FILE replaces the RTL file of the same name, or is added when none matches.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/own/latency
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    *) extra+=("$1"); shift ;;
  esac
done

# Both paths of a read without contention, counted as the pipeline tables
# count them.
limit=7

# TOOLS
for tool in iverilog vvp jq; do
  command -v "$tool" >/dev/null || { echo "read_latency: missing tool $tool"; exit 2; }
done

# SOURCES
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
[ "${#rtl[@]}" -gt 0 ] || { echo "read_latency: no RTL files in designs/agu_top.json"; exit 2; }
rtl+=(rtl/macros/*.v tb/kit/ICGx1_ASAP7_75t_R.v)

for file in "${extra[@]}"; do
  [ -f "$file" ] || { echo "read_latency: missing file $file"; exit 2; }
  replaced=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$file")" ]; then
      echo "read_latency: ${rtl[$index]} replaced by $file"
      rtl[$index]=$file
      replaced=1
    fi
  done
  [ "$replaced" -eq 1 ] || rtl+=("$file")
done

for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "read_latency: missing file $file"; exit 2; }
done

# BUILD AND RUN
mkdir -p "$out"
iverilog -g2012 -s read_latency_tb -I tests -o "$out/read_latency.vvp" \
  "${rtl[@]}" tests/check_scratchpad_port.sv tests/read_latency_tb.sv > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"; echo "read_latency: compile failed"; exit 2; }

vvp -n "$out/read_latency.vvp" > "$out/read_latency.log" 2>&1 || true
grep '^read_latency' "$out/read_latency.log" || true

# VERDICT
# A run that measured less than all of its reads and beats has no figure.
if ! grep -q '^read_latency run complete$' "$out/read_latency.log"; then
  tail -5 "$out/read_latency.log"
  echo "read_latency: the run did not measure every read, so it gives no figure"
  exit 2
fi
request=$(sed -n 's/^read_latency address_to_request \(-*[0-9]*\) cycles.*/\1/p' "$out/read_latency.log")
return=$(sed -n 's/^read_latency return_to_load \(-*[0-9]*\) cycles.*/\1/p' "$out/read_latency.log")
if [ -z "$request" ] || [ -z "$return" ] || [ "$request" -lt 1 ] || [ "$return" -lt 1 ]; then
  echo "read_latency: no figure in $out/read_latency.log"
  exit 2
fi

status=0
for figure in "address_to_request $request" "return_to_load $return"; do
  set -- $figure
  if [ "$2" -gt "$limit" ]; then
    echo "FAIL read_latency $1 $2 cycles, above $limit"
    status=1
  else
    echo "PASS read_latency $1 $2 cycles, at most $limit"
  fi
done
exit $status
