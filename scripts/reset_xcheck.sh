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
for tool in iverilog vvp jq yosys; do
  command -v "$tool" >/dev/null || { echo "reset_xcheck: missing tool $tool"; exit 2; }
done

# SOURCES
mapfile -t rtl < <(jq -r '.files[]' designs/agu_top.json)
[ "${#rtl[@]}" -gt 0 ] || { echo "reset_xcheck: no RTL files in designs/agu_top.json"; exit 2; }
design_files=${#rtl[@]}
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

# CLOCK GATES
# Icarus has no bind, so the clock gates are listed from the design that
# Yosys elaborates, with the memories and the ICG kept as black boxes, and a
# checker is connected to each by its hierarchical name.
mkdir -p "$out"
yosys -q -p "read_verilog -lib ${rtl[*]:$design_files}; read_verilog -sv ${rtl[*]:0:$design_files}; \
  hierarchy -top agu_top; flatten; select -write $out/clock_gates.txt t:ICGx1_ASAP7_75t_R" \
  > "$out/clock_gates.log" 2>&1 || {
  tail -20 "$out/clock_gates.log"; echo "reset_xcheck: the clock gates could not be listed"; exit 2; }

gates=0
{
  while read -r icg; do
    path=${icg#agu_top/}
    gate=${path%.u_icg}
    if [ "$gate" = "$path" ]; then
      echo "reset_xcheck: $path is an ICG outside agu_clock_gate" >&2
      exit 2
    fi
    echo "assert_clock_gate #(.GATE(\"$gate\")) u_gate_check_$gates (.clk(dut.$gate.clk), .rst_n(dut.$gate.rst_n), .enable(dut.$gate.u_icg.ENA));"
    gates=$((gates + 1))
  done < "$out/clock_gates.txt"
  echo "localparam int CLOCK_GATES = $gates;"
} > "$out/clock_gates.svh"
if [ "$(grep -c '^assert_clock_gate' "$out/clock_gates.svh")" -eq 0 ]; then
  echo "reset_xcheck: no clock gate found in agu_top"
  exit 2
fi

# BUILD AND RUN
iverilog -g2012 -s reset_xcheck "${defines[@]}" -I "$out" -I tests -o "$out/reset_xcheck.vvp" \
  "${rtl[@]}" tests/check_scratchpad_port.sv tests/assert_clock_gate.sv tests/reset_xcheck.sv \
  > "$out/compile.log" 2>&1 || {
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
