#!/usr/bin/env bash
# Samples the machine's memory in use (the "used" column of free, in MiB) every 5 s while the
# process given as the first argument runs, and keeps the highest sample in the file given as
# the second. make signoff runs it beside the three sign-off lanes and prints the result.
set -u
pid=$1
out=$2
peak=0
: > "$out"
while kill -0 "$pid" 2>/dev/null; do
  used=$(free -m | awk '/^Mem:/ {print $3}')
  if [ -z "$used" ]; then
    echo "memory_peak: could not read free's output" >&2
    exit 1
  fi
  if [ "$used" -gt "$peak" ]; then
    peak=$used
    echo "$peak" > "$out"
  fi
  sleep 5
done
