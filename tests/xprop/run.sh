#!/bin/sh
# usage: tests/xprop/run.sh [rtl folder] [build folder]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/xprop}
mkdir -p "$out"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Icarus wants the memory array declared before the $display that reads it,
# so the kit's model is copied with that declaration moved up.
awk '/^reg \[DATA_WIDTH-1:0\] *mem / {next}
     {print}
     /^ *parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" > "$out/sram.v"
grep -q "^reg \[DATA_WIDTH-1:0\] mem " "$out/sram.v"

# Icarus reads only part of SystemVerilog, so the RTL is elaborated by yosys
# first, without optimisation, and simulated as plain Verilog.
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $out/sram.v
  read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
  read_slang $rtl/*.sv --top ixia_sfp
  hierarchy -top ixia_sfp
  proc
  bmuxmap
  bwmuxmap
  demuxmap
  write_verilog -noattr $out/ixia_sfp_rtl.v"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s ixia_sfp_xprop -o "$out/xprop.vvp" \
  "$root/tests/xprop/ixia_sfp_xprop.sv" "$out/ixia_sfp_rtl.v" "$out/sram.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1

timeout 300 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || true
grep -v " Reading \| Writing " "$out/xprop.log" | tail -n 12
test "$(grep -v ' Reading \| Writing ' "$out/xprop.log" | grep -c '^XPROP PASS$')" -eq 1
