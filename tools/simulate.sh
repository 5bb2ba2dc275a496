#!/bin/bash
set -u
log=$1
top=$2
shift 2

# The design's own output goes to the log, the simulator's messages beside it.
options=(--top "$top" --threads "${SIM_THREADS:-4}" -nospecify)

# Switching activity of one window, from ACTIVITY_FROM_PS; the run ends at ACTIVITY_TO_PS.
if [ -n "${ACTIVITY:-}" ]; then
  options+=(--activity "$ACTIVITY" --activity-scope "$ACTIVITY_SCOPE" --activity-from "$ACTIVITY_FROM_PS"
            -timeout "$ACTIVITY_TO_PS")
fi

poppy sim "${options[@]}" "$@" > "$log" 2> "$log.messages"
