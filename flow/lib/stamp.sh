#!/bin/bash
# Content stamp: rewrites STAMP only when the hash of the inputs' contents changes, so make redoes a
# stage on new content and never on a new date alone.
# usage: stamp.sh STAMP [FILE | -s STRING]...
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      printf 'setting %s\n' "$2"
      shift 2
    else
      [ -f "$1" ] || { echo "stamp: missing input $1" >&2; exit 1; }
      printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
      shift
    fi
  done
} > "$stamp.new"
if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
