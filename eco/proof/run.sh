#!/bin/sh
set -u

faults=yes
if [ "${1:-}" = "--no-faults" ]; then
  faults=no
  shift
fi
build=${1:-${BUILD:-build/eco/proof}}
proof=eco/proof

if [ ! -f eco/rmt_eco1.patch ] || [ ! -f "$proof/eco1.sby" ]; then
  echo "FAIL eco proof: run from the repository root"
  exit 1
fi
for tool in sby yosys yosys-abc patch; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL eco proof: $tool not found"
    exit 1
  fi
done

units="port engine walker_if fabric_if apb"
equivalence="reset_sync $units"
capture="reset_sync_capture port_capture engine_capture walker_if_capture fabric_if_capture apb_capture"
unit_capture="port_capture engine_capture walker_if_capture fabric_if_capture apb_capture"

# workspace name, fault patches applied after the ECO patch
prepare() {
  workspace=$build/$1
  shift
  rm -rf "$workspace"
  mkdir -p "$workspace/frozen" "$workspace/patched" || return 1

  # The frozen modules take a prefix, since the patched ones keep the release names.
  for file in rtl/*.sv; do
    sed 's/\brmt_/frozen_rmt_/g' "$file" > "$workspace/frozen/frozen_${file#rtl/}"
  done

  cp rtl/*.sv "$workspace/patched/"
  patch -s -d "$workspace/patched" -p1 < eco/rmt_eco1.patch || return 1
  for fault in "$@"; do
    patch -s --fuzz=0 -d "$workspace/patched" -p1 < "$proof/$fault" || return 1
  done

  # The clock gate wrapper holds a library cell, so both copies take the behavioural model.
  sed 's/\brmt_/frozen_rmt_/g' "$proof/clock_gate_model.sv" > "$workspace/frozen/frozen_rmt_clock_gate.sv"
  cp "$proof/clock_gate_model.sv" "$workspace/patched/rmt_clock_gate.sv"

  cp "$proof/eco1.sby" "$proof"/*_miter.sv "$proof"/*_capture.sv "$workspace/"
}

# workspace name, task, expected result (pass or fail)
failures=0
prove() {
  workspace=$build/$1
  log=$workspace/$2.log
  start=$(date +%s)
  (cd "$workspace" && sby -f eco1.sby "$2" > "$2.log" 2>&1)
  result=$?
  seconds=$(( $(date +%s) - start ))

  frame=$(grep -o 'in frame [0-9]*' "$workspace/eco1_$2/engine_0/logfile.txt" 2>/dev/null | awk '$3 > max { max = $3 } END { print max + 0 }')
  failed=$(grep -m 1 'failed assertion' "$log")
  where=$(echo "$failed" | sed -E 's/.* at ([^:]+):([0-9]+)\..*/\1 line \2/')
  step=$(echo "$failed" | grep -o 'step [0-9]*$')

  if [ "$3" = pass ] && [ $result -eq 0 ]; then
    echo "PASS $2: proved by abc pdr at frame $frame, $seconds s"
  elif [ "$3" = fail ] && [ $result -eq 2 ] && [ -f "$workspace/eco1_$2/engine_0/trace.vcd" ]; then
    echo "PASS $2 with its planted fault: counterexample at ${step:-step 0} against $where, $seconds s"
  elif [ "$3" = pass ] && [ $result -eq 2 ]; then
    echo "FAIL $2: counterexample at ${step:-step 0} against $where, see $log"
    failures=$((failures + 1))
  elif [ "$3" = pass ]; then
    echo "FAIL $2: no proof, sby exit $result, see $log"
    failures=$((failures + 1))
  else
    echo "FAIL $2 with its planted fault: no counterexample, sby exit $result, see $log"
    failures=$((failures + 1))
  fi
}

# patched design
if prepare eco; then
  for task in $equivalence $capture; do
    prove eco "$task" pass
  done
else
  echo "FAIL eco proof: the patched copy could not be built"
  failures=$((failures + 1))
fi

# Every proof must fail on a bad input. The pin faults leave the reset synchronizer alone, so its
# proofs take the reset fault. The unit capture proofs take each fault on its own copy.
if [ $faults = yes ]; then
  if prepare fault_pins pin_faults.patch; then
    for task in $units $unit_capture; do
      prove fault_pins "$task" fail
    done
  else
    echo "FAIL eco proof: the copy with the pin faults could not be built"
    failures=$((failures + 1))
  fi

  if prepare fault_reset reset_fault.patch; then
    for task in reset_sync $capture; do
      prove fault_reset "$task" fail
    done
  else
    echo "FAIL eco proof: the copy with the reset fault could not be built"
    failures=$((failures + 1))
  fi
fi

[ $failures -eq 0 ]
