#!/usr/bin/env bash
# A merge check that treats any presented drain of the read's line as its newest entry.
# tests/merge_compare.sh must find the difference from the base RTL.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/merge_compare/bad}
source=rtl/merge_check.v
mkdir -p "$out"
sed 's/^\( *assign newest_draining\[l\] = drain_grant & \)drain_newest & /\1/' "$source" > "$out/merge_check.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
changed=$(diff "$source" "$out/merge_check.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "merge_compare_drain_newest: expected to change one line of $source, changed $changed"
  exit 1
fi
echo "merge_compare_drain_newest: $out/merge_check.v lets a read through when an older entry of its line drains"
