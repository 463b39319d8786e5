#!/bin/sh
# ============================================================================
# run.sh : four-state Icarus check of the tile after reset
# ============================================================================
set -eu

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${XCHECK_WORK:-$root/build/xcheck}"
rtl="${XCHECK_RTL:-$root/rtl}"
mkdir -p "$work"

# Elaborate the RTL with Yosys, since Icarus reads no concurrent assertions.
files="$rtl/rxa_pkg.sv $(ls "$rtl"/rxa_*.sv | grep -v rxa_pkg.sv | tr '\n' ' ')"
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "
  read_slang --ignore-assertions $files $root/tb/macros/fakeregfile_64x64.sv \
    $root/tb/macros/fakeram_256x128.sv $root/tests/xcheck/ICGx2_ASAP7_75t_L.v --top rxa_tile;
  hierarchy -top rxa_tile;
  proc;
  bwmuxmap;
  opt_clean;
  write_verilog -noattr $work/rxa_tile_elaborated.v"

# Scan port width from the package
value() { sed -n "s/.*localparam int $1 *= *\([0-9]*\);/\1/p" "$rtl/rxa_pkg.sv"; }
count=$(( $(value PARTITIONS) * $(value PART_SCAN_CHAINS) + $(value TOP_SCAN_CHAINS) ))

iverilog -g2012 -DSCAN_CHAINS="$count" -o "$work/xcheck.vvp" \
  "$root/tests/xcheck/rxa_xcheck_tb.v" "$work/rxa_tile_elaborated.v"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
