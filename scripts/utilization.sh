#!/bin/bash
# utilization of each level's placed database, as the floorplan check prints it
target=${1:-52}
tolerance=${2:-3}
status=0

for level in mbf_tile mbf_cluster; do
  database=$PWD/build/flow/$level/place.odb
  if [ ! -f $database ]; then
    echo "FAIL utilization: $level has no placed database at $database"
    status=1
    continue
  fi

  # the floorplan check runs on the existing database, and none of the flow stages before it
  report=$(make --no-print-directory -f flow/stages.mk LEVEL=$level -o $database check 2>&1)
  value=$(sed -n 's/^utilization \([0-9][0-9]*\.[0-9]*\)% of the area left for cells.*/\1/p' <<< "$report")
  spares=$(grep '^spares: ' <<< "$report")
  if [ -z "$value" ]; then
    echo "$report" | tail -n 5
    echo "FAIL utilization: no utilization line from the floorplan check of $level"
    status=1
  elif awk -v value=$value -v target=$target -v tolerance=$tolerance 'BEGIN { exit !(value >= target - tolerance && value <= target + tolerance) }'; then
    echo "  $level: $value% of the area left for cells, target $target% +-$tolerance"
    echo "  $level $spares"
  else
    echo "  $level: $value% of the area left for cells, outside $target% +-$tolerance"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "PASS utilization"
else
  echo "FAIL utilization"
fi
exit $status
