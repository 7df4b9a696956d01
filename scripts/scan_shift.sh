#!/bin/sh
# Scan shift of a layout netlist in Verilator (make checks); it failed as it should on build/checks/bad/scan_broken.v, a copy of 12_final.v with one flop's SI moved to another chain's net.
netlist=${SCAN_NETLIST:?}
lengths=${SCAN_LENGTHS:?}
out=${SCAN_OUT:-build/checks/scan}
threads=${THREADS:-3}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for file in "$netlist" "$lengths" tb/fakeregfile_128x64.sv "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || { echo "scan shift: FAIL, missing $file"; exit 1; }
done
[ "$(wc -l < "$lengths")" -eq 16 ] || { echo "scan shift: FAIL, $lengths does not hold 16 chains"; exit 1; }

# The kit has Verilog models of its RVT cells only. The flavours share their function, so a
# copy of the netlist names the RVT cell for every LVT and SLVT one.
# The kit's flops change their outputs at the clock edge itself, and the tree's buffers reach
# the leaves some delta steps apart, so a late leaf would take the new value of an early one.
# The copy therefore delays every flop output by 1 ns, against a 10 ns shift clock.
sed 's/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)S\{0,1\}L /\1R /' "$netlist" | awk '
  /^ *\.QN\([^)]+\)/ {
    match($0, /\.QN\([^)]+\)/)
    count++
    delayed = delayed sprintf(" wire flop_output_%d;\n assign #1 %s = flop_output_%d;\n", count, substr($0, RSTART + 4, RLENGTH - 5), count)
    sub(/\.QN\([^)]+\)/, ".QN(flop_output_" count ")")
  }
  /^endmodule/ { printf "%s", delayed }
  { print }' > "$out/netlist.v"

# build
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb -Mdir "$out/obj" -j "$threads" \
  scripts/scan_shift_tb.sv "$out/netlist.v" tb/fakeregfile_128x64.sv "$models"/asap7sc7p5t_*.v "$models/empty.v" \
  > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; echo "scan shift: FAIL, Verilator could not build the bench"; exit 1; }

# run from a random state, with each chain's length and polarity from the netlist
plusargs=$(awk '{ printf "+length%d=%d +inverting%d=%d ", $1, $2, $1, $3 }' "$lengths")
open=$(awk '$4 != "scan_out" { printf " %d", $1 }' "$lengths")
# shellcheck disable=SC2086
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $plusargs > "$out/run.log" 2>&1
status=$?
grep '^chain' "$out/run.log"
last=$(grep '^SCAN' "$out/run.log" | tail -n 1)
[ -z "$open" ] || echo "chains that end at no scan_out in the netlist:$open"
if [ $status -eq 0 ] && [ -z "$open" ] && [ "${last#SCAN PASS}" != "$last" ]; then
  echo "scan shift: pass, ${last#SCAN PASS: }"
else
  echo "scan shift: FAIL, ${last:-no verdict, exit $status}"
  exit 1
fi
