#!/bin/sh
set -eu

if [ $# -lt 4 ]; then
  echo "usage: flow/handoff.sh HANDOFF WORK LATENCY_REPORT MODE..." >&2
  exit 2
fi

handoff=$1
work=$2
latency=$3
shift 3
modes=$*
corners="SS TT FF"
list=$(mktemp)
trap 'rm -f "$list"' EXIT

# VIEWS OF BOTH LEVELS
for level in mlse_tile mlse_lane; do
  echo "build/$level/final.gds $level/$level.gds" >>"$list"
  echo "build/$level/final.v $level/$level.v" >>"$list"
  echo "build/$level/final.spef $level/$level.spef" >>"$list"
  for mode in $modes; do
    echo "$work/$level/${level}_$mode.sdc $level/${level}_$mode.sdc" >>"$list"
  done
done

# ABSTRACTS AND LIBERTY
# The tile's are those that the top was built with.
echo "build/mlse_tile/mlse_tile.lef mlse_tile/mlse_tile.lef" >>"$list"
echo "$work/mlse_lane/mlse_lane.lef mlse_lane/mlse_lane.lef" >>"$list"
for corner in $corners; do
  echo "build/mlse_tile/mlse_tile_$corner.lib mlse_tile/mlse_tile_$corner.lib" >>"$list"
  echo "$work/mlse_lane/mlse_lane_$corner.lib mlse_lane/mlse_lane_$corner.lib" >>"$list"
done

# CLOCK LATENCY REPORT
# Every table that the report leaves for a corner, its log aside.
missing=0
for corner in $corners; do
  tables=0
  for file in "$latency"/*; do
    name=$(basename "$file")
    case $name in
      *.log) continue ;;
      $corner.*|${corner}_*|*_$corner.*|*_${corner}_*) ;;
      *) continue ;;
    esac
    echo "$file mlse_lane/clock_latency/$name" >>"$list"
    tables=$((tables + 1))
  done
  if [ $tables -eq 0 ]; then
    echo "handoff: no clock latency table for $corner in $latency" >&2
    missing=1
  fi
done

# COMPLETENESS
# Every source is checked before anything is copied, so that a failed
# hand-off leaves no partial folder behind.
while read -r source destination; do
  if [ ! -s "$source" ]; then
    echo "handoff: $source is missing or empty" >&2
    missing=1
  fi
done <"$list"
if [ $missing -ne 0 ]; then
  exit 1
fi

# COPY
rm -rf "$handoff/mlse_tile" "$handoff/mlse_lane"
while read -r source destination; do
  mkdir -p "$handoff/$(dirname "$destination")"
  cp "$source" "$handoff/$destination"
done <"$list"

# MANIFEST
for level in mlse_tile mlse_lane; do
  (
    cd "$handoff/$level"
    find . -type f ! -name MANIFEST.part | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do
      printf '%-36s %10d %s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
    done
  ) >"$handoff/$level/MANIFEST.part"
  mv "$handoff/$level/MANIFEST.part" "$handoff/$level/MANIFEST"
  expected=$(awk -v level=$level 'index($2, level "/") == 1' "$list" | wc -l)
  listed=$(wc -l <"$handoff/$level/MANIFEST")
  if [ "$listed" -ne "$expected" ]; then
    echo "handoff: $level/MANIFEST lists $listed files, $expected expected" >&2
    exit 1
  fi
  echo "handoff: $handoff/$level, $listed files, $(du -sb "$handoff/$level" | cut -f1) bytes"
done
