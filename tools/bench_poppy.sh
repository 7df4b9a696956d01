#!/bin/sh
# Run every test of tb/runs.txt in Poppy, four-state, from the sources of design.json
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/bench/poppy
period=1.25
mkdir -p "$out/logs"

if ! command -v poppy > /dev/null; then
  echo "FAIL poppy is not installed"
  exit 1
fi
files=$(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
if [ $? -ne 0 ] || [ -z "$files" ]; then
  echo "FAIL design.json gives no source files"
  exit 1
fi
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
: > "$out/files.f"
for file in $files tb/fakeregfile_128x64.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing source $file"
    exit 1
  fi
  echo "$file" >> "$out/files.f"
done
if [ ! -f "$cell_models" ]; then
  echo "FAIL missing cell models $cell_models"
  exit 1
fi
echo "-v $cell_models" >> "$out/files.f"

failed=0
count=0
start=$(date +%s)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  count=$((count + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$out/files.f" --top vlsu_tb --threads 1 $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' "$log"; then
    echo "PASS $name $(grep -m 1 '^FIGURE' "$log")"
  else
    echo "FAIL $name: $(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")"
    failed=$((failed + 1))
  fi
done < tb/runs.txt
echo "$((count - failed)) passed, $failed failed in $(( $(date +%s) - start )) s"
[ $count -gt 0 ] && [ $failed -eq 0 ]
