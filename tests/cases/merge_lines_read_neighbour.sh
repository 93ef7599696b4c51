#!/usr/bin/env bash
# A copy of the pending lines that is read at entry r ^ 1 when entry r is asked for.
# The merge_lines checker must find a granted drain whose line is not its entry's tag.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/merge_lines_bad/read}
source=rtl/merge_lines.v
mkdir -p "$out"
sed 's/^\( *selected = selected | (lines\[26\*r +: 26\] & {26{read_entry == \)r}});$/\1(r ^ 1)}});/' "$source" > "$out/merge_lines.v"

# Stop if the RTL no longer has exactly one such line, rather than test an unchanged copy.
changed=$(diff "$source" "$out/merge_lines.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "merge_lines_read_neighbour: expected to change one line of $source, changed $changed"
  exit 1
fi
echo "merge_lines_read_neighbour: $out/merge_lines.v presents the line of the neighbouring entry"
