#!/bin/bash
# Reset unknown-value check

set -uo pipefail
cd "$(dirname "$0")/.."
check_name=reset_xcheck
check_verdict=RESET_XCHECK
source scripts/check_common.sh

work=${CHECK_DIR:-build/checks}/reset_xcheck
mkdir -p "$work"
list=$work/files.f
design_files "$list"
echo "tests/reset_xcheck_tb.sv" >> "$list"

# Simulate in four states
if [ ${#netlists[@]} -gt 0 ]; then
  command=$(simulator_command CHECK_SIM_NETLIST)
else
  command=$(simulator_command CHECK_SIM)
fi
[ -n "$command" ] || fail "no simulator command in tools/checks.mk"
log=$work/sim.log
echo "$check_name: simulating $(wc -l < "$list") files, log in $log"
FILE_LIST=$list TOP=reset_xcheck_tb timeout 900 bash -c "$command" > "$log" 2>&1
status=$?
grep "^reset_xcheck:" "$log"

# Judge the run by its verdict line and its exit code
grep -q "^RESET_XCHECK FAIL" "$log" && fail "unknown control outputs after reset"
if [ $status -ne 0 ]; then
  tail -20 "$log"
  fail "the simulator ended with exit code $status"
fi
grep -q "^RESET_XCHECK PASS" "$log" || fail "the bench gave no verdict"
echo "RESET_XCHECK PASS"
