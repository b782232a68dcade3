#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Missing inputs fail here, so that a stage never runs on a partial set.
for input in "$@"; do
  if [[ ! -e $input ]]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done

fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT
for input in "$@"; do
  if [[ -d $input ]]; then
    find "$input" -type f -print0 | sort -z | xargs -0 sha256sum
  else
    sha256sum "$input"
  fi
done > "$fresh"

if ! cmp -s "$fresh" "$stamp" 2>/dev/null; then
  cp "$fresh" "$stamp"
fi
