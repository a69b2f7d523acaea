#!/bin/bash
# Fails when the last detailed route in a stage's log ended with violations
# or did not finish. A stage whose log has no detailed route passes.
# Usage: flow/route_result.sh LOG
set -euo pipefail

log=$1
if [ ! -f "$log" ]; then
  echo "$log: no log"
  exit 1
fi

# last route: the lines from its last start on
awk -v log_name="$log" '
  /\[INFO DRT-0194\] Start detail routing/ { started = 1; finished = 0; count = "" }
  /\[INFO DRT-0199\] +Number of violations = / { count = $NF; sub(/\.$/, "", count) }
  /\[INFO DRT-0198\] Complete detail routing/ { finished = 1 }
  /\[ERROR DRT-/ { finished = 0 }
  END {
    if (!started) {
      print log_name ": no detailed route in this stage"
      exit 0
    }
    if (!finished) {
      print log_name ": the last detailed route did not finish"
      exit 1
    }
    if (count !~ /^[0-9]+$/) {
      print log_name ": the last detailed route gave no violation count"
      exit 1
    }
    if (count != 0) {
      print log_name ": the last detailed route ended with " count " violations"
      exit 1
    }
    print log_name ": the last detailed route ended with 0 violations"
  }
' "$log"
