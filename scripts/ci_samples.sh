#!/bin/bash
# Samples every process with its working folder every 10 s, for
# scripts/ci_timeline.py, until killed: ci_samples.sh OUTPUT
output=$1
while true; do
  now=$(date +%s)
  for proc in /proc/[0-9]*; do
    cwd=$(readlink "$proc/cwd" 2>/dev/null) || continue
    args=$(tr '\0\n' '  ' < "$proc/cmdline" 2>/dev/null | cut -c1-400)
    [ -n "$args" ] && echo "$now ${proc#/proc/} $cwd $args"
  done >> "$output"
  sleep 10
done
