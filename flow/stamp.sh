#!/bin/sh
# Usage: stamp.sh STAMP OUTPUT INPUT... -- COMMAND...
set -e

stamp=$1
output=$2
shift 2

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
shift

# The stamp holds a hash of the command line and the contents of every input.
hash=$( { printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "up to date: $output"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
if ! "$@"; then
  rm -f "$output"
  exit 1
fi
echo "$hash" > "$stamp"
