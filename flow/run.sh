#!/bin/bash
# Runs one stage's tool with the settings in its stamp, keeps the log beside the
# output and notes the time and peak memory.
set -o pipefail
stamp=$1
shift
. "$stamp"
while [[ $1 == *=* ]]; do
    export "$1"
    shift
done
log=$OUTPUT.log
/usr/bin/time -f "stage time %e s, peak memory %M kB" -o "$log.time" "$@" 2>&1 | tee "$log"
status=$?
tee -a "$log" < "$log.time"
rm -f "$log.time"
exit $status
