#!/bin/bash
# The sign-off configurations feed each supply net at the points of signoff/*.sources*.toml. Those files
# are written from the top's grid by scripts/supply_sources.tcl; this check writes them again from the
# top's routed database and fails where a committed file differs.
database=${1:?top database}
folder=${2:-signoff}
work=${3:-build/checks/supply_sources}
status=0
mkdir -p $work

if [ ! -f "$database" ]; then
  echo "FAIL supply_sources: no database at $database"
  exit 1
fi
for entry in ends:mbf_cluster.sources.toml west:mbf_cluster.sources-west.toml tile:mbf_tile.sources.toml; do
  feed=${entry%%:*}
  file=${entry#*:}
  if [ ! -f $folder/$file ]; then
    echo "FAIL supply_sources: no $folder/$file"
    status=1
    continue
  fi
  if ! TOP_DB=$database FEED=$feed OUT=$work/$file openroad -exit -no_init -threads 1 scripts/supply_sources.tcl \
      > $work/$feed.log 2>&1; then
    tail -n 3 $work/$feed.log
    echo "FAIL supply_sources: the points of $file could not be written from $database"
    status=1
  elif ! diff -q $work/$file $folder/$file > /dev/null; then
    diff $work/$file $folder/$file | head -n 6
    echo "FAIL supply_sources: $folder/$file differs from the grid of $database"
    status=1
  else
    echo "  $file: $(grep -c '^  \[' $folder/$file) points, as the grid of $database gives them"
  fi
done
exit $status
