#!/bin/sh
set -eu

if [ $# -lt 5 ]; then
  echo "usage: flow/stage.sh LEVEL STAGE OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi

level=$1
stage=$2
output=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -lt 2 ]; then
  echo "$level $stage: no command after --" >&2
  exit 2
fi
shift

folder=build/$level
record=$folder/$stage.inputs
log=$folder/logs/$stage.log
mkdir -p "$folder/logs"

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "$level $stage: missing input $input" >&2
    exit 1
  fi
done

# INPUT HASH
# A stage is skipped on the contents of its inputs, never on their dates,
# because the checkout is laid anew in every session.
hash=$( {
  echo "command $*"
  for input in $inputs; do
    sha256sum "$input"
  done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$output" ] && [ -f "$record" ] && [ "$(cat "$record")" = "$hash" ]; then
  echo "$level $stage: inputs unchanged, skipped"
  exit 0
fi

# RUN
rm -f "$record"
echo "$level $stage: running, log in $log"
start=$(date +%s)
if ! LEVEL=$level "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$level $stage: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$level $stage: finished without writing $output" >&2
  exit 1
fi
echo "$hash" >"$record"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
