#!/bin/bash
# the drift run's longest lane-to-delay-line latency, against the limit in core cycles
log=${1:-build/signoff/mbf_cluster/bench/run.test=drift.log}
limit=${2:-10}

if [ ! -f "$log" ]; then
  echo "FAIL latency: no drift run log at $log"
  exit 1
fi
figures=$(grep -c '^FIGURE max_lane_latency_cycles ' "$log")
latency=$(sed -n 's/^FIGURE max_lane_latency_cycles \([0-9][0-9]*\.[0-9]*\)$/\1/p' "$log")
if [ "$figures" != 1 ] || [ -z "$latency" ]; then
  echo "FAIL latency: $log has $figures latency figures, or one that does not parse"
  exit 1
fi

if awk -v latency=$latency -v limit=$limit 'BEGIN { exit !(latency <= limit) }'; then
  echo "PASS latency: at most $latency core cycles from lane pin to delay line, limit $limit ($log)"
else
  echo "FAIL latency: $latency core cycles from lane pin to delay line, over the limit of $limit ($log)"
  exit 1
fi
