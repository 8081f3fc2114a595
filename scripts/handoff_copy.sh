#!/bin/bash
# Copies a file into the hand-off behind one comment line that names its source and its writer, in the comment
# form of the file's kind. GDS has no comments and is copied as it is.
# usage: handoff_copy.sh SOURCE TARGET [WRITER]
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: handoff_copy.sh SOURCE TARGET [WRITER]" >&2; exit 1; }
source=$1
target=$2
writer=${3:-}
[ -s "$source" ] || { echo "handoff_copy: $source is missing or empty" >&2; exit 1; }

case "$target" in
  *.gds) opening= ;;
  *.lib) opening='/*'; closing=' */' ;;
  *.v | *.spef) opening='//'; closing= ;;
  *.lef | *.sdc | *.tcl | *.toml | *.txt) opening='#'; closing= ;;
  *) echo "handoff_copy: no comment form known for $target" >&2; exit 1 ;;
esac

mkdir -p "$(dirname "$target")"
if [ -z "$opening" ]; then
  cp "$source" "$target"
  exit 0
fi
text="$(basename "$target"): $source"
[ -z "$writer" ] || text="$text, written by $writer"
{
  printf '%s %s, copied by make handoff (scripts/handoff_copy.sh)%s\n' "$opening" "$text" "$closing"
  cat "$source"
} > "$target"
