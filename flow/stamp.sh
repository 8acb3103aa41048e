#!/usr/bin/env bash
# Rewrites a stage's stamp only when the content of its inputs or its settings change:
# STAMP_SETTINGS=... stamp.sh STAMP FILE...
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: input $file of $stamp is missing" >&2
    exit 1
  fi
done
hash=$({ sha256sum "$@"; if [[ -n ${STAMP_SETTINGS:-} ]]; then echo "$STAMP_SETTINGS"; fi; } | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
