#!/bin/sh
set -eu
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
{
  printf 'tools %s\n' "${STAMP_TEXT:-}"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp_inputs: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$new"
# The stamp is rewritten only when the inputs' content or the tool versions change, so make follows content, not dates.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
cp "$new" "$stamp"
