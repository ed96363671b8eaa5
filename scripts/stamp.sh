#!/usr/bin/env bash
# Content stamp: rewrite STAMP only when the hashes of FILES change
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
