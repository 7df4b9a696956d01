#!/bin/sh
# Control outputs after reset, four-state in Poppy, on the RTL and a netlist (make checks); it failed as it should on build/checks/bad/vlsu_reset_x.v, a copy of the synthesized netlist with the D of reset_first tied to 1'bx, and on build/checks/bad/final_reset_x.v, the same change to the final netlist.
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
netlist=${1:-build/pnr/12_final.v}
out=${RESET_X_OUT:-build/checks/reset_x}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

command -v poppy > /dev/null || { echo "reset X: FAIL, poppy is not installed"; exit 1; }
for file in "$netlist" tb/fakeregfile_128x64.sv "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || { echo "reset X: FAIL, missing $file"; exit 1; }
done
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") && [ -n "$rtl" ] ||
  { echo "reset X: FAIL, design.json gives no source files"; exit 1; }

# The kit has Verilog models of its RVT cells only, so the copy names the RVT twin of every
# cell. Its flops also get a 1 ns output delay, so that a flop behind a clock gate, clocked a
# delta step late, cannot take the new value of an ungated one.
sed 's/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)S\{0,1\}L /\1R /' "$netlist" | awk '
  /^ *\.QN\([^)]+\)/ {
    match($0, /\.QN\([^)]+\)/)
    count++
    delayed = delayed sprintf(" wire flop_output_%d;\n assign #1 %s = flop_output_%d;\n", count, substr($0, RSTART + 4, RLENGTH - 5), count)
    sub(/\.QN\([^)]+\)/, ".QN(flop_output_" count ")")
  }
  /^endmodule/ { printf "%s", delayed }
  { print }' > "$out/netlist.v"

cell_models=$(for file in "$models"/asap7sc7p5t_*.v; do printf -- '-v %s ' "$file"; done)

# $1: name of the run; the rest: its sources
run() {
  name=$1
  shift
  timeout 600 poppy sim scripts/reset_x_tb.sv "$@" tb/fakeregfile_128x64.sv $cell_models \
    --top reset_x_tb --threads 1 --timescale 1ns/1ps -nospecify > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep -m 1 'RESET X' "$out/$name.log" | sed 's/.*RESET X //')
  grep ' after edge ' "$out/$name.log" | sed "s/^/$name: /"
  if [ $status -eq 0 ] && [ "${verdict#PASS}" != "$verdict" ]; then
    echo "$name: pass"
  else
    echo "$name: ${verdict:-FAIL, no verdict, exit $status}"
    failed="$failed $name"
  fi
}

failed=""
# shellcheck disable=SC2086
run rtl $rtl
run netlist "$out/netlist.v"
if [ -n "$failed" ]; then
  echo "reset X: FAIL on$failed ($netlist)"
  exit 1
fi
echo "reset X: pass, 9 control outputs known after reset on the RTL and $netlist"
