#!/usr/bin/env bash
# A copy of the pending lines whose entry e is written when entry e ^ 1 is claimed.
# The merge_lines checker must find the copy differing from the tags.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/merge_lines_bad/write}
source=rtl/merge_lines.v
mkdir -p "$out"
sed 's/^\( *\.en *(write & (write_entry == \)e)),$/\1(e ^ 1))),/' "$source" > "$out/merge_lines.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
changed=$(diff "$source" "$out/merge_lines.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "merge_lines_write_neighbour: expected to change one line of $source, changed $changed"
  exit 1
fi
echo "merge_lines_write_neighbour: $out/merge_lines.v writes each claimed line into the register of the neighbouring entry"
