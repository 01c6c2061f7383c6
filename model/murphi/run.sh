#!/usr/bin/env bash
# Model-check the Murphi models with rumur. Usage: run.sh [MODEL.m ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
threads=4
limit=300

if ! command -v rumur > /dev/null; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 2
fi
if ! command -v gcc > /dev/null; then
  echo "run.sh: gcc not found" >&2
  exit 2
fi

if [ $# -eq 0 ]; then
  set -- "$here/upp_messages.m" "$here/upp_reader_pipe.m"
fi

mkdir -p "$build" || exit 2
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
       --colour off -o "$build/$name.c" "$model"; then
    echo "$name: FAIL (rumur could not translate the model)"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL (gcc)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 \
    | sed -e 's/^[[:space:]]*//' -e 's/\.$//')

  if [ $rc -eq 124 ]; then
    echo "$name: FAIL (no result within $limit s, see $log)"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    echo "$name: FAIL (${reason:-verifier exit $rc}) $summary, see $log"
    status=1
  else
    echo "$name: PASS $summary, $seconds s wall"
  fi
done

exit $status
