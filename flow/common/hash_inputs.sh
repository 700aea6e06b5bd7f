#!/usr/bin/env bash
# Writes the content hash of a stage's inputs to STAMP, and touches STAMP only
# when the hash differs, so make reruns a stage on a change of content alone.
# usage: hash_inputs.sh STAMP "SETTINGS" FILE...
set -euo pipefail

stamp=$1
settings=$2
shift 2

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "hash_inputs: missing input $file" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "$settings"
  sha256sum -- "$@"
} >"$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
