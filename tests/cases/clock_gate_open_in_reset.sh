#!/usr/bin/env bash
# A clock gate wrapper without the reset override, so a gate with its enable
# low stays closed through reset. The clock gate checkers of
# scripts/reset_xcheck.sh must reject it.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/clock_gate_bad}
source=rtl/agu_clock_gate.v
mkdir -p "$out"
sed 's/^\( *wire enable = en\) | ~rst_n;$/\1;/' "$source" > "$out/agu_clock_gate.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
changed=$(diff "$source" "$out/agu_clock_gate.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "clock_gate_open_in_reset: expected to change one line of $source, changed $changed"
  exit 1
fi
echo "clock_gate_open_in_reset: $out/agu_clock_gate.v has no reset override"
