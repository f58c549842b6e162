#!/usr/bin/env bash
# One lane of CI checks, run in order
set -u

lane=$1
shift
results=build/ci-$lane.txt
: > "$results"

for check in "$@"; do
  echo "ci: running $check"
  start=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$check"; then
    echo "ci: $check passed in $(( $(date +%s) - start )) s"
    echo "passed $check" >> "$results"
  else
    echo "ci: $check FAILED after $(( $(date +%s) - start )) s"
    echo "failed $check" >> "$results"
  fi
done
