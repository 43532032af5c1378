#!/bin/sh
# Usage: run.sh LOG COMMAND...
log=$1
shift
mkdir -p "$(dirname "$log")"
echo "running: $* > $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "failed: see $log" >&2
  exit 1
fi
