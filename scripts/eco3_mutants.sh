#!/bin/sh
# Mutants of the ECO three logic in vlsu_lp_eco3, run against the bench runs that set bit 9
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
level=build/vlsu_lp_eco3
bench=${BENCH_TB:-$level/tb}
out=${MUTANTS_OUT:-build/eco3_mutants}
threads=${THREADS:-3}
cores=${CORES:-12-14}
runs=${MUTANT_RUNS:-+test=config;+test=reset}

fail() {
  echo "eco3 mutants: FAIL, $*"
  exit 1
}

# One row per mutant: name, file, the text that eco/eco3.patch adds, and its replacement.
# A text must stand exactly once in the level's RTL, so that a changed patch fails here.
table() {
  cat <<'EOF'
buffer_enable_0|vlsu_line_gen.sv|if (buffer_take)\n      buffered_forwarding_off|if (1'b0)\n      buffered_forwarding_off
buffer_enable_1|vlsu_line_gen.sv|if (buffer_take)\n      buffered_forwarding_off|if (1'b1)\n      buffered_forwarding_off
buffer_bit_0|vlsu_line_gen.sv|buffered_forwarding_off <= cmd.base[9];|buffered_forwarding_off <= 1'b0;
buffer_bit_1|vlsu_line_gen.sv|buffered_forwarding_off <= cmd.base[9];|buffered_forwarding_off <= 1'b1;
buffer_bit_inverted|vlsu_line_gen.sv|buffered_forwarding_off <= cmd.base[9];|buffered_forwarding_off <= ~cmd.base[9];
walker_enable_0|vlsu_line_gen.sv|if (w1_enable)\n      w1_forwarding_off|if (1'b0)\n      w1_forwarding_off
walker_enable_1|vlsu_line_gen.sv|if (w1_enable)\n      w1_forwarding_off|if (1'b1)\n      w1_forwarding_off
walker_select_0|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= 1'b0 ? buffered_forwarding_off : cmd.base[9];
walker_select_1|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= 1'b1 ? buffered_forwarding_off : cmd.base[9];
walker_select_inverted|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= ~buffer_valid ? buffered_forwarding_off : cmd.base[9];
walker_direct_inverted|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= buffer_valid ? buffered_forwarding_off : ~cmd.base[9];
walker_bit_0|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= 1'b0;
walker_bit_1|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= 1'b1;
walker_bit_inverted|vlsu_line_gen.sv|<= buffer_valid ? buffered_forwarding_off : cmd.base[9];|<= ~(buffer_valid ? buffered_forwarding_off : cmd.base[9]);
reset_lost|vlsu_line_gen.sv|if (reset)\n      forwarding_off <= 1'b0;|if (1'b0)\n      forwarding_off <= 1'b0;
reset_1|vlsu_line_gen.sv|if (reset)\n      forwarding_off <= 1'b0;|if (reset)\n      forwarding_off <= 1'b1;
write_0|vlsu_line_gen.sv|else if (w1_done & w1.packet)\n      forwarding_off|else if (1'b0)\n      forwarding_off
write_1|vlsu_line_gen.sv|else if (w1_done & w1.packet)\n      forwarding_off|else if (1'b1)\n      forwarding_off
write_any_done|vlsu_line_gen.sv|else if (w1_done & w1.packet)\n      forwarding_off|else if (w1_done)\n      forwarding_off
write_any_packet|vlsu_line_gen.sv|else if (w1_done & w1.packet)\n      forwarding_off|else if (w1.packet)\n      forwarding_off
bit_0|vlsu_line_gen.sv|forwarding_off <= w1_forwarding_off;|forwarding_off <= 1'b0;
bit_1|vlsu_line_gen.sv|forwarding_off <= w1_forwarding_off;|forwarding_off <= 1'b1;
bit_inverted|vlsu_line_gen.sv|forwarding_off <= w1_forwarding_off;|forwarding_off <= ~w1_forwarding_off;
merge_0|vlsu_mirror.sv|merge_start & ~forwarding_off|merge_start & 1'b0
merge_1|vlsu_mirror.sv|merge_start & ~forwarding_off|merge_start & 1'b1
merge_inverted|vlsu_mirror.sv|merge_start & ~forwarding_off|merge_start & forwarding_off
mirror_input_0|vlsu.sv|.scan_en(scan_en),\n    .forwarding_off(forwarding_off),|.scan_en(scan_en),\n    .forwarding_off(1'b0),
mirror_input_1|vlsu.sv|.scan_en(scan_en),\n    .forwarding_off(forwarding_off),|.scan_en(scan_en),\n    .forwarding_off(1'b1),
mirror_input_inverted|vlsu.sv|.scan_en(scan_en),\n    .forwarding_off(forwarding_off),|.scan_en(scan_en),\n    .forwarding_off(~forwarding_off),
output_open|vlsu.sv|.request_limit(request_limit),\n    .forwarding_off(forwarding_off),|.request_limit(request_limit),\n    .forwarding_off(),
EOF
}

# One mutant, or the unmutated RTL as "original": copy, mutate, build and run. The result
# file starts with KILLED, SURVIVED, NOT FOUND or BUILD FAILED.
if [ "$1" = "--one" ]; then
  name=$2
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/logs" || exit 1
  cp -r "$level/rtl" "$dir/rtl" || exit 1
  if [ "$name" != original ]; then
    if ! table | python3 -c '
import sys
name, folder = sys.argv[1:3]
rows = [line.rstrip("\n").split("|") for line in sys.stdin if line.strip()]
row = [r for r in rows if r[0] == name]
if len(row) != 1 or len(row[0]) != 4:
    sys.exit(f"no single table row for {name}")
_, file, old, new = row[0]
old, new = old.replace("\\n", "\n"), new.replace("\\n", "\n")
path = f"{folder}/rtl/{file}"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{file} holds the text {text.count(old)} times, once expected")
open(path, "w").write(text.replace(old, new))
' "$name" "$dir" > "$dir/mutate.log" 2>&1; then
      echo "NOT FOUND, $(cat "$dir/mutate.log")" > "$dir/result"
      exit 0
    fi
  fi

  files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]))' \
    "$level/design.json" "$level/rtl/" "$dir/rtl/")
  [ -n "$files" ] || { echo "BUILD FAILED, $level/design.json gives no RTL files" > "$dir/result"; exit 0; }
  cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  : > "$dir/files.f"
  for file in $files "$bench/vlsu_ref.sv" "$bench/vlsu_tb.sv" tb/fakeregfile_128x64.sv "$cell_models"; do
    [ -f "$file" ] || { echo "BUILD FAILED, missing $file" > "$dir/result"; exit 0; }
    echo "$file" >> "$dir/files.f"
  done

  # The C++ is compiled without optimization, because the build takes far longer than the runs.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module vlsu_tb -DVLSU_REVISION=3 \
       -f "$dir/files.f" -Mdir "$dir/obj" -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       > "$dir/build.log" 2>&1; then
    echo "BUILD FAILED, see $dir/build.log" > "$dir/result"
    exit 0
  fi

  # A run that hangs is ended by the time-out and counts as a kill.
  echo "$runs" | tr ';' '\n' > "$dir/runs.txt"
  while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    log=$dir/logs/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g').log
    # shellcheck disable=SC2086
    timeout 300 "$dir/obj/Vvlsu_tb" $plusargs +period_ns=1.25 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 124 ]; then
      echo "KILLED by $plusargs: time-out after 300 s" > "$dir/result"
      exit 0
    fi
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "KILLED by $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")" > "$dir/result"
      exit 0
    fi
  done < "$dir/runs.txt"
  echo "SURVIVED $runs" > "$dir/result"
  exit 0
fi

[ -d "$level/rtl" ] && [ -f "$level/design.json" ] || fail "no $level/rtl, run scripts/eco_rtl.sh vlsu_lp_eco3 first"
[ -f "$bench/vlsu_tb.sv" ] && [ -f "$bench/vlsu_ref.sv" ] || fail "no bench in $bench"
command -v verilator > /dev/null || fail "verilator is not on the PATH"
mkdir -p "$out" || exit 1
start=$(date +%s)

# unmutated RTL first, then every mutant, THREADS at a time on CORES
names=${MUTANTS:-$(table | cut -d'|' -f1)}
for name in original $names; do
  rm -f "$out/$name/result"
done
# shellcheck disable=SC2086
printf '%s\n' original $names | taskset -c "$cores" xargs -P "$threads" -n 1 sh "$root/scripts/eco3_mutants.sh" --one

status=0
for name in original $names; do
  [ -f "$out/$name/result" ] || { echo "$name: no result"; status=1; continue; }
  result=$(cat "$out/$name/result")
  case "$name:$result" in
    original:SURVIVED*) printf '%-24s %s\n' "$name" "passes every run" ;;
    *) printf '%-24s %s\n' "$name" "$result" ;;
  esac
  case "$name:$result" in
    original:SURVIVED*) ;;
    original:*) status=1 ;;
    *:KILLED*) ;;
    *) status=1 ;;
  esac
done
killed=$(for name in $names; do cat "$out/$name/result" 2> /dev/null; done | grep -c '^KILLED')
total=$(echo "$names" | wc -w)
summary="$killed of $total killed with the bench in $bench, runs $runs, in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "$summary; a mutant survived, was not found or did not build, or the unmutated RTL failed a run"
echo "eco3 mutants: pass, $summary"
