#!/bin/sh
# usage: ci_track.sh TRACK THREADS LOG_DIR STEP...
# each step is a make goal, run in order at a fixed thread count; a failing
# step ends its track and names itself
track=$1
threads=$2
logs=$3
shift 3
mkdir -p "$logs"
times="$logs/$track.times"
: > "$times"
started=$(date +%s)

for step in "$@"; do
  begin=$(date +%s)
  if ${MAKE:-make} --no-print-directory THREADS="$threads" "$step" > "$logs/$track.$step.log" 2>&1; then
    status=pass
  else
    status=FAIL
  fi
  seconds=$(($(date +%s) - begin))
  {
    echo "== $track: make $step (THREADS=$threads)"
    cat "$logs/$track.$step.log"
  }
  printf '%-7s %-20s %6d s  %s\n' "$track" "$step" "$seconds" "$status" | tee -a "$times"
  if [ "$status" = FAIL ]; then
    echo "CI FAIL: track $track, step $step, log $logs/$track.$step.log" | tee -a "$times"
    exit 1
  fi
done

printf '%-7s %-20s %6d s  %s\n' "$track" total "$(($(date +%s) - started))" pass | tee -a "$times"
