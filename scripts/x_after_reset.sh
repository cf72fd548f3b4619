#!/bin/sh
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [SOURCE_ROOT]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${2:-$root}" && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)

fail() {
  echo "FAIL x_after_reset: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# icarus warns about every constant part-select in always_comb, which is harmless here
iverilog -g2012 -s x_after_reset_tb -o "$build/x_after_reset.vvp" \
  "$source_root"/rtl/*.sv "$source_root"/tb/models/*.sv "$root/tests/x_after_reset_tb.sv" \
  > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: constant selects' "$build/compile.log" | head -n 20
  fail "the RTL does not compile in Icarus"
fi

timeout 600 vvp -n "$build/x_after_reset.vvp" +defined_edge="${DEFINED_EDGE:-3}" > "$build/x_after_reset.log" 2>&1
code=$?
grep '^x_after_reset:' "$build/x_after_reset.log"
[ $code -eq 0 ] || fail "vvp exited with $code"
grep -q '^X_AFTER_RESET PASS$' "$build/x_after_reset.log" || fail "a control output is unknown after reset"
echo "PASS x_after_reset: no control output unknown from edge ${DEFINED_EDGE:-3} of a 20 ns reset on"
