#!/usr/bin/env bash
# Stage check of a placed database
set -u -o pipefail
log=$1

# Run the checks in OpenROAD, one session for each mode
status=0
: > "$log"
for sdc in $MODE_SDCS; do
  MODE_SDC=$sdc openroad -no_init -no_splash -exit flow/common/check_stage.tcl >> "$log" 2>&1 || status=1
done
grep -E '^check' "$log"

# A constraint that matches nothing is reported as a warning: fail on it
unmatched=$(grep -cE 'WARNING STA-[0-9]+\].*(not found|matched no)' "$log")
if [ "$unmatched" -gt 0 ]; then
  grep -E 'WARNING STA-[0-9]+\].*(not found|matched no)' "$log" | head -20
  echo "check FAIL: $unmatched constraints match nothing"
  status=1
fi
if [ $status -ne 0 ] || grep -q '^check FAIL' "$log" || ! grep -q '^check PASS' "$log"; then
  echo "stage check failed; see $log"
  exit 1
fi
