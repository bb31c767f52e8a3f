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

# Previous output
# A stage that writes the same bytes again keeps the old date, and so does its
# stamp, so that the stages after it are not redone.
previous=
if [[ -f $OUTPUT ]]; then
    previous=$(mktemp "$OUTPUT.previous.XXXXXX")
    cp -p "$OUTPUT" "$previous"
fi

log=$OUTPUT.log
/usr/bin/time -f "stage time %e s, peak memory %M kB" -o "$log.time" "$@" 2>&1 | tee "$log"
status=$?
tee -a "$log" < "$log.time"
rm -f "$log.time"

if [[ -n $previous ]]; then
    if [[ $status -eq 0 ]] && cmp -s "$previous" "$OUTPUT"; then
        touch -r "$previous" "$OUTPUT" "$stamp"
        echo "run.sh: $OUTPUT is unchanged and keeps its date" | tee -a "$log"
    fi
    rm -f "$previous"
fi
exit $status
