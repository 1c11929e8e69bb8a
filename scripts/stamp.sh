#!/bin/sh
# Rewrite a stage's input stamp only when the content of its inputs changes,
# so that make follows content rather than file dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
