#!/usr/bin/env bash
# A merge partition whose port credit counters have lost their reset.
# scripts/reset_xcheck.sh must reject it once its traffic reads the counts.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/xcheck/bad_credit}
source=rtl/merge_arb.v
mkdir -p "$out"
sed '/^ *credits_q <= CREDITS;$/d' "$source" > "$out/merge_arb.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
removed=$(( $(wc -l < "$source") - $(wc -l < "$out/merge_arb.v") ))
if [ "$removed" -ne 1 ]; then
  echo "reset_xcheck_lost_credit: expected to remove one reset line from $source, removed $removed"
  exit 1
fi
echo "reset_xcheck_lost_credit: $out/merge_arb.v has no reset for credits_q"
