#!/bin/sh
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_DIR DATABASE" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
odb=$2

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$odb" ] || fail "no database $odb"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# chains traced in the database, and its netlist
rm -f "$build/chains.txt" "$build/netlist.v"
ODB=$odb SCAN_BUILD=$build openroad -no_splash -exit "$root/scripts/scan_chains.tcl" > "$build/chains.log" 2>&1
grep -e '^scan_chains:' -e '^FAIL' "$build/chains.log"
grep -q '^FAIL' "$build/chains.log" && exit 1
[ -s "$build/chains.txt" ] && [ -s "$build/netlist.v" ] || fail "no chains or netlist written, see $build/chains.log"

# cell models from the kit's Liberty functions; the clock gate has none there, so its own model is used
read_libs=""
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*; do
  read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$read_libs write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 || fail "no cell models, see $build/cells.log"

plusargs=$(awk '{ printf "+length%d=%d ", $1, $2 }' "$build/chains.txt")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$build/obj" -o scan_shift_tb \
  "$build/cells.v" "$root"/tb/models/*.sv "$build/netlist.v" "$root/tests/scan_shift_tb.sv" \
  > "$build/build.log" 2>&1
[ -x "$build/obj/scan_shift_tb" ] || { tail -n 20 "$build/build.log"; fail "the bench does not build"; }

timeout 600 "$build/obj/scan_shift_tb" $plusargs > "$build/scan_shift.log" 2>&1
code=$?
grep '^scan_shift:' "$build/scan_shift.log"
[ $code -eq 0 ] || fail "the simulation exited with $code"
grep -q '^SCAN_SHIFT PASS$' "$build/scan_shift.log" || fail "$(grep '^SCAN_SHIFT' "$build/scan_shift.log")"
echo "PASS scan_shift: $(wc -l < "$build/chains.txt") chains flushed"
