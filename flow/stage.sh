#!/bin/bash
# Runs one flow stage unless the content of its inputs is unchanged.
# Usage: flow/stage.sh LEVEL STAGE INPUT... -- COMMAND...
# The command runs pinned to the CPUs in CPUS.
set -euo pipefail

level=$1
stage=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# STAGE_THREADS, where the Makefile gives one, is this stage's thread count.
if [ -n "${STAGE_THREADS:-}" ]; then
  export THREADS=$STAGE_THREADS
fi

folder=build/$level
mkdir -p "$folder/logs"
stamp=$folder/$stage.stamp
log=$folder/logs/$stage.log

# The stamp holds one hash over the command and every input's content.
hash=$({
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum < "$input"
  done
} | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$level $stage: running, log in $log"
start=$(date +%s)
if ! taskset -c "${CPUS:-0-7}" "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$level $stage: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$folder/logs/$stage.seconds"
echo "$hash" > "$stamp"
echo "$level $stage: done in $seconds s"
