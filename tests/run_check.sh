#!/bin/bash
# Check step under a time limit

set -o pipefail

expected_exit=0
if [ "$1" = "--expect-exit" ]; then
  expected_exit=$2
  shift 2
fi
name=$1
limit=$2
log=$3
pattern=$4
shift 4
if [ "$1" != "--" ] || [ $# -lt 2 ]; then
  echo "usage: run_check.sh [--expect-exit N] NAME SECONDS LOG PATTERN -- COMMAND..." >&2
  echo "$name: FAIL, no command given" >&2
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
echo "$name: running, limit $limit s, log $log"
start=$(date +%s)
timeout --kill-after=10 "$limit" "$@" 2>&1 | tee "$log"
status=$?
seconds=$(( $(date +%s) - start ))

# Judge the exit status, the time limit and the result line
# A step passes only with the expected status and its result line, so that a crash,
# a time-out or a report that was never written fails too.
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$name: FAIL, timed out after $seconds s"
  exit 1
fi
if [ $status -ne "$expected_exit" ]; then
  echo "$name: FAIL, exit status $status where $expected_exit was expected ($seconds s)"
  exit 1
fi
if ! grep -Eq -- "$pattern" "$log"; then
  echo "$name: FAIL, exit status $status but no line matches '$pattern' ($seconds s)"
  exit 1
fi
echo "$name: OK, exit status $status and '$pattern' seen, $seconds s"
