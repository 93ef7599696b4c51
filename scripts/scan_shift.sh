#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [-o DIR] [-l CHAIN_LIST|none] LEVEL DATABASE
# CHAIN_LIST is the flow's stitch record, by default scan_chains.txt beside DATABASE.
set -uo pipefail
cd "$(dirname "$0")/.."

out=""
chain_list=""
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -l) chain_list=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh [-o DIR] [-l CHAIN_LIST|none] LEVEL DATABASE"
  exit 1
fi
level=$1
database=$2
out=${out:-build/scan/$level}
chain_list=${chain_list:-$(dirname "$database")/scan_chains.txt}
threads=2
step_timeout=${SCAN_TIMEOUT:-900}
start=$SECONDS

finish() {
  echo "scan_shift $level: $(( SECONDS - start )) s"
  echo "scan_shift $level: $1"
  exit "$2"
}

# TOOLS AND INPUTS
kit_models=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || finish "FAIL, missing tool $tool" 1
done
[ -f "flow/$level/setup.tcl" ] || finish "FAIL, no level $level" 1
[ -f "$database" ] || finish "FAIL, missing database $database" 1

# The kit's sequential models are replaced by tests/scan_shift_cells.sv,
# which gives them a clock-to-output delay.
models=()
for group in AO OA SIMPLE INVBUF; do
  models+=("$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v)
done
models+=("$kit_models/empty.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || finish "FAIL, missing kit model $file" 1
done

rm -rf "$out"
mkdir -p "$out"

# NETLIST AND CHAINS
echo "scan_shift $level: tracing the chains of $database"
SCAN_LEVEL=$level SCAN_DB=$database SCAN_OUT=$out SCAN_LIST=$chain_list SCAN_THREADS=$threads \
  timeout "$step_timeout" openroad -no_init -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1
status=$?
grep -E '^(FAIL|NOTE) ' "$out/trace.log"
if [ $status -ne 0 ] || [ ! -f "$out/structure.txt" ]; then
  tail -20 "$out/trace.log"
  [ $status -eq 124 ] && finish "FAIL, tracing timed out after $step_timeout s" 1
  finish "FAIL, tracing stopped (status $status), see $out/trace.log" 1
fi
chains=$(awk '$1 == "chains" { print $2 }' "$out/structure.txt")
flops=$(awk '$1 == "scan_flops" { print $2 }' "$out/structure.txt")
longest=$(awk '$1 == "longest" { print $2 }' "$out/structure.txt")
structure_failures=$(awk '$1 == "failures" { print $2 }' "$out/structure.txt")
if [ "${chains:-0}" -lt 1 ] || [ "${longest:-0}" -lt 1 ]; then
  finish "FAIL, no chain traced" 1
fi
synchronizers=$(awk '$1 == "synchronizer_flops" { print $2 }' "$out/structure.txt")
partitions=$(awk '$1 == "partitions" { print $2 }' "$out/structure.txt")
if [ "${synchronizers:-0}" -gt 0 ]; then
  echo "scan_shift $level: $synchronizers asynchronous-reset synchronizer flops stay off the chains"
fi
if [ "${partitions:-0}" -gt 0 ]; then
  echo "scan_shift $level: partitions are abstracts here, so each chain counts the top's own flops and passes straight through them"
fi

# The kit's models exist only in the RVT flavour. Function does not depend on it.
sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' "$out/netlist.v" > "$out/netlist_rvt.v"

# SIMULATION
# The pattern is 256 bits longer than the longest chain, so at least that
# many bits come out of every chain.
cycles=$(( longest + 256 ))
echo "scan_shift $level: simulating $chains chains over $cycles cycles"
timeout "$step_timeout" iverilog -g2012 -DCHAINS="$chains" -DCYCLES="$cycles" -I "$out" \
  -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan_shift_tb.sv tests/scan_shift_cells.sv \
  "${models[@]}" rtl/macros/*.v "$out/partitions.v" "$out/netlist_rvt.v" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v -i 'warning' "$out/compile.log" | head -20
  [ $status -eq 124 ] && finish "FAIL, compile timed out after $step_timeout s" 1
  finish "FAIL, compile failed, see $out/compile.log" 1
fi
timeout "$step_timeout" vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  finish "FAIL, simulation timed out after $step_timeout s" 1
fi

# A run that stops before its summary is a failure, whatever vvp returned.
simulation_failures=$(awk '$1 == "scan_shift_tb" && $2 == "failures" { print $3 }' "$out/simulation.log")
if [ $status -ne 0 ] || [ -z "$simulation_failures" ]; then
  tail -20 "$out/simulation.log"
  finish "FAIL, simulation stopped (status $status), see $out/simulation.log" 1
fi

# RESULTS
while read -r _ chain _ length _ _ _ clock _ first _ last _ partitions; do
  result=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain { $1 = $2 = $3 = $4 = ""; print substr($0, 5) }' \
    "$out/simulation.log")
  through=""
  [ "$partitions" != none ] && through=" through $partitions,"
  echo "chain $chain: $length flops on $clock,$through ${result:-FAIL not simulated}"
done < "$out/chains.txt"
for chain in $(seq 0 $(( chains - 1 ))); do
  grep -q "^chain $chain length" "$out/simulation.log" || simulation_failures=$(( simulation_failures + 1 ))
done

if [ "$structure_failures" -eq 0 ] && [ "$simulation_failures" -eq 0 ]; then
  finish "$chains chains, $flops flops, PASS" 0
fi
finish "$chains chains, $flops flops, FAIL" 1
