#!/bin/bash
# Memory test simulation

set -uo pipefail
cd "$(dirname "$0")/.."
check_name=mbist_gates
check_verdict=MBIST_GATES
source scripts/check_common.sh

# With EXPECT_FAIL=1 the run must find the fault of a damaged SRAM model
expect_fail=${EXPECT_FAIL:-0}
work=${CHECK_DIR:-build/checks}/mbist_gates
[ "$expect_fail" = 1 ] && work=${work}_fault
mkdir -p "$work"
list=$work/files.f
design_files "$list"
echo "tests/mbist_gates_tb.sv" >> "$list"

# Simulate in four states
if [ ${#netlists[@]} -gt 0 ]; then
  command=$(simulator_command CHECK_SIM_NETLIST)
else
  command=$(simulator_command CHECK_SIM)
fi
[ -n "$command" ] || fail "no simulator command in tools/checks.mk"
log=$work/sim.log
echo "$check_name: simulating $(wc -l < "$list") files, log in $log"
FILE_LIST=$list TOP=mbist_gates_tb timeout 3600 bash -c "$command" > "$log" 2>&1
status=$?
grep "^mbist_gates:" "$log"

# Judge a run on a damaged model by the fail flag alone
if [ "$expect_fail" = 1 ]; then
  grep -q "^mbist_gates: done 1 fail 1" "$log" || fail "the memory test did not report the damaged SRAM"
  echo "MBIST_GATES PASS (the damaged SRAM was reported)"
  exit 0
fi

# Judge the run by its verdict line and its exit code
grep -q "^MBIST_GATES FAIL" "$log" && fail "the memory test failed"
if [ $status -ne 0 ]; then
  tail -20 "$log"
  fail "the simulator ended with exit code $status"
fi
grep -q "^MBIST_GATES PASS" "$log" || fail "the bench gave no verdict"
echo "MBIST_GATES PASS"
