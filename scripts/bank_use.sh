#!/bin/sh
# Bank port use in one bench run (scripts/bank_use.sh DESIGN_JSON [PLUSARGS]); it failed as it should on build/bank_use/bad/design.json, a copy of the ECO revision's description without vlsu_line_buf.sv.
design=${1:?usage: bank_use.sh DESIGN_JSON [PLUSARGS]}
shift
plusargs=${*:-+test=workload}
threads=${THREADS:-2}
tag=$(echo "$design" | sed 's#^build/##; s#/design\.json$##; s#\.json$##; s#/#_#g')
out=${BANK_USE_OUT:-build/bank_use/$tag}
name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g')
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
mkdir -p "$out/$name"

fail() {
  echo "bank use: FAIL, $*"
  exit 1
}

# sources and defines as the bench takes them, then the monitor with its bind
[ -f "$design" ] || fail "missing design description $design"
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design") ||
  fail "$design gives no source files"
[ -n "$files" ] || fail "$design gives no source files"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join("-D" + x for x in (d.get("defines") or []) + (d["bench"].get("defines") or [])))' "$design") ||
  fail "$design has unreadable defines"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
: > "$out/files.f"
for file in $files tb/fakeregfile_128x64.sv "$cell_models" scripts/bank_use_monitor.sv; do
  [ -f "$file" ] || fail "missing source $file"
  echo "$file" >> "$out/files.f"
done

# build
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module vlsu_tb $defines \
  -f "$out/files.f" -Mdir "$out/obj" -j "$threads" > "$out/build.log" 2>&1 || {
  grep -m 20 '%Error' "$out/build.log"
  fail "build, see $out/build.log"
}

# One run, passing as tb/run.sh judges it. With SPLIT naming a bench phase, a second run marks
# the cycle at which the bench reported that phase settled, and must repeat the first exactly.
bench_run() {
  log=$1
  shift
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vvlsu_tb" $plusargs "+period_ns=1.25" "$@" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^bank_use ' | grep -v '^\s*$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    fail "run $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last"), see $log"
  fi
}

log=$out/$name/run.log
bench_run "$log"
if [ -n "$SPLIT" ]; then
  mark=$(sed -n "s/^cycle \([0-9]*\): $SPLIT settled\$/\1/p" "$log" | head -n 1)
  [ -n "$mark" ] || fail "the bench reported no '$SPLIT settled' line"
  bench_run "$out/$name/split.log" "+bank_use_mark=$mark"
  grep '^bank_use .* run ' "$log" > "$out/$name/run.lines"
  grep '^bank_use .* run ' "$out/$name/split.log" > "$out/$name/split.lines"
  cmp -s "$out/$name/run.lines" "$out/$name/split.lines" || fail "the run with a mark counted differently from the run without"
  log=$out/$name/split.log
fi

# table
python3 - "$log" "$plusargs" "${SPLIT:-}" > "$out/$name/table.txt" <<'PY'
import re, sys

log, plusargs, split = sys.argv[1:4]
pattern = re.compile(r"^bank_use (\S+)\.u_bank_use (run|first|second) ((?:\w+=\d+ ?)+)$")
fields = ["cycles", "read", "write", "write_empty", "write_partial", "wasted", "overwritten", "unread_at_end",
          "wasted_partial", "read_unwritten", "read_repeated"]
rows = {}
for line in open(log):
    if not line.startswith("bank_use "):
        continue
    match = pattern.match(line.rstrip("\n"))
    if not match:
        sys.exit(f"bank use: FAIL, unparsed monitor line: {line.strip()}")
    values = dict(item.split("=") for item in match.group(3).split())
    if sorted(values) != sorted(fields):
        sys.exit(f"bank use: FAIL, monitor line without the expected fields: {line.strip()}")
    bank = re.search(r"(u_load_buf|u_store_buf)\.g_bank\[(\d)\]\.u_bank$", match.group(1))
    if not bank:
        sys.exit(f"bank use: FAIL, monitor line of an unknown instance: {match.group(1)}")
    key = (bank.group(1), int(bank.group(2)), match.group(2))
    if key in rows:
        sys.exit(f"bank use: FAIL, two monitor lines for {key}")
    rows[key] = {name: int(value) for name, value in values.items()}

phases = ["run"] + (["first", "second"] if split else [])
expected = {(buffer, w, phase) for buffer in ("u_load_buf", "u_store_buf") for w in range(8) for phase in phases}
if set(rows) != expected:
    sys.exit(f"bank use: FAIL, the monitor printed {len(rows)} of {len(expected)} bank lines")

titles = {"run": "whole run", "first": f"up to '{split}' settled", "second": f"after '{split}' settled"}
for phase in phases:
    cycles = rows[("u_load_buf", 0, phase)]["cycles"]
    print(f"{plusargs}, {titles[phase]}: {cycles} cycles")
    print(f"{'bank':<8} {'port':<5} {'enabled':>8} {'percent':>8} {'wasted':>7} {'overwr.':>7} {'unread':>7} "
          f"{'partial':>7} {'empty':>6} {'w.part.':>7} {'unwrit.':>7} {'repeat':>7}")
    for buffer, short in (("u_load_buf", "load"), ("u_store_buf", "store")):
        for w in range(8):
            r = rows[(buffer, w, phase)]
            if r["cycles"] != cycles:
                sys.exit("bank use: FAIL, banks counted different numbers of cycles")
            print(f"{short + ' ' + str(w):<8} {'read':<5} {r['read']:>8} {100 * r['read'] / cycles:>7.2f}% "
                  f"{'':>7} {'':>7} {'':>7} {'':>7} {'':>6} {'':>7} {r['read_unwritten']:>7} {r['read_repeated']:>7}")
            print(f"{'':<8} {'write':<5} {r['write']:>8} {100 * r['write'] / cycles:>7.2f}% {r['wasted']:>7} "
                  f"{r['overwritten']:>7} {r['unread_at_end']:>7} {r['wasted_partial']:>7} {r['write_empty']:>6} {r['write_partial']:>7}")
        total = {name: sum(rows[(buffer, w, phase)][name] for w in range(8)) for name in fields}
        print(f"{short + ' all':<8} {'read':<5} {total['read']:>8} {100 * total['read'] / (8 * cycles):>7.2f}% "
              f"{'':>7} {'':>7} {'':>7} {'':>7} {'':>6} {'':>7} {total['read_unwritten']:>7} {total['read_repeated']:>7}")
        print(f"{'':<8} {'write':<5} {total['write']:>8} {100 * total['write'] / (8 * cycles):>7.2f}% "
              f"{total['wasted']:>7} {total['overwritten']:>7} {total['unread_at_end']:>7} {total['wasted_partial']:>7} "
              f"{total['write_empty']:>6} {total['write_partial']:>7}")
    print()
PY
status=$?
cat "$out/$name/table.txt"
[ $status -eq 0 ] || exit 1
echo "bank use: pass, $plusargs, table in $out/$name/table.txt"
