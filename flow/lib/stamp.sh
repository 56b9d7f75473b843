#!/bin/sh
# =============================================================================
# stamp.sh          Rewrites a stamp only when its inputs' content changes
# =============================================================================

# Usage: stamp.sh STAMP SETTINGS FILE...
# make compares dates, so the stamp keeps its date while the hash of the
# settings and the files stays the same.
set -e
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
{
  printf 'settings %s\n' "$settings"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$fresh"

if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
fi
