#!/usr/bin/env bash
# A lane whose te_ld_valid register has lost its reset. scripts/reset_xcheck.sh must reject it.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/xcheck/bad}
source=rtl/lane_load_rotate.v
mkdir -p "$out"
sed '/^ *te_ld_valid <= 1'"'"'b0;$/d' "$source" > "$out/lane_load_rotate.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
removed=$(( $(wc -l < "$source") - $(wc -l < "$out/lane_load_rotate.v") ))
if [ "$removed" -ne 1 ]; then
  echo "reset_xcheck_lost_reset: expected to remove one reset line from $source, removed $removed"
  exit 1
fi
echo "reset_xcheck_lost_reset: $out/lane_load_rotate.v has no reset for te_ld_valid"
