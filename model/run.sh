#!/bin/sh
# Check the ordering models with rumur. Exits non-zero if a model finds an
# error or a deadlock, or does not finish within five minutes.
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
out=${MODEL_OUT:-$root/build/model}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out" || exit 1
status=0

for name in messages pipeline; do
  source_file=$model_dir/$name.m
  checker=$out/$name
  log=$out/$name.log

  if ! rumur --pack-state off --output "$checker.c" "$source_file" >"$out/$name.rumur.log" 2>&1; then
    echo "model $name: rumur failed, see $out/$name.rumur.log"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$checker" "$checker.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "model $name: compile failed, see $out/$name.cc.log"
    status=1
    continue
  fi

  timeout "$limit" "$checker" >"$log" 2>&1
  code=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$code" -eq 124 ]; then
    echo "model $name: did not finish within $limit s, see $log"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAILED ($summary), see $log"
    grep -A 2 'error trace for' "$log" | sed -n 3p
    status=1
  else
    echo "model $name: no error, $summary"
  fi
done

exit $status
