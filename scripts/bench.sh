#!/bin/sh
# build the rmt testbench with Verilator into $1 and run every bench run
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi
build=$(mkdir -p "$1" && cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module rmt_tb -j 0 -O2 \
  --Mdir "$build/obj" -o rmt_tb \
  rtl/*.sv tb/models/*.sv tb/rmt_tb_pkg.sv tb/rmt_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/rmt_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
run() {
  name=$(echo "$*" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s%N)
  "$build/obj/rmt_tb" "$@" +period_ns=0.889 > "$log" 2>&1
  code=$?
  end=$(date +%s%N)
  echo "== $name: $(( (end - start) / 1000000 )) ms, exit $code"
  grep -v '^- ' "$log" | tail -n 4
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# the run list of design.json, one run a line
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
while read -r plusargs; do
  run $plusargs
done <<EOF
$runs
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
