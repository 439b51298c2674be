#!/usr/bin/env bash
# Stage runner

stage=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "$stage: started, log in $log"

# Run the tool and pass its progress lines through
start=$(date +%s)
"$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(synthesis|floorplan|scan|place|check|cts|route|eco|final|extract|timing|views|picture|paths|clock_tree|hold_paths):'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "$stage $seconds" > "$(dirname "$log")/runtime_$stage.txt"

if [ "$status" -ne 0 ]; then
  tail -n 20 "$log"
  echo "$stage: FAILED after ${seconds} s"
  exit "$status"
fi
echo "$stage: done in ${seconds} s"
