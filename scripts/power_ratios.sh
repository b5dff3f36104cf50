#!/bin/bash
# Power ratios and SRAM enables

set -uo pipefail
cd "$(dirname "$0")/.."
check_name=power_ratios
check_verdict=POWER_RATIOS
source scripts/check_common.sh

# Targets of the specification
idle_limit=0.15
partial_limit=0.60
sram_idle_mw=0.05

# The grade's clock period in ps (PERIOD, 1000 without it). An SRAM access
# costs 3 pJ, so full duty counts 3 mW at 1.0 GHz and 3.3 mW at 1.1 GHz.
period_ps=${PERIOD:-1000}
period_ns=$(awk -v p="$period_ps" 'BEGIN { printf "%g", p / 1000 }')
sram_full_mw=$(awk -v p="$period_ps" 'BEGIN { printf "%.4g", 3000 / p }')
export PERIOD=$period_ps

# Simulate the SRAMs with an output that holds between reads, as the macro's
# does, since the functional model's scrambled outputs would add activity
export SRAM_MODEL=${SRAM_MODEL:-sim/fakeram_256x64_hold.sv}

lane_netlist=${LANE_NETLIST:-build/runoff_lane/final.v}
top_netlist=${TOP_NETLIST:-build/runoff/final.v}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=${POWER_DIR:-build/power}
mkdir -p "$work"
echo "$check_name: lane netlist $lane_netlist, top netlist $top_netlist, clock period $period_ps ps"

# Copy the netlists, so that a layout run that rewrites them meanwhile
# cannot mix two versions. Fillers and taps are left out, because they have
# neither function nor power and the routed lane holds some 300,000.
for netlist in "$lane_netlist:runoff_lane" "$top_netlist:runoff"; do
  [ -s "${netlist%:*}" ] || fail "netlist ${netlist%:*} is missing or empty"
  sed '/^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$/d' "${netlist%:*}" > "$work/${netlist#*:}.v" \
    || fail "cannot copy ${netlist%:*}"
done
export LANE_NETLIST=$work/runoff_lane.v
export TOP_NETLIST=$work/runoff.v

# Take the parasitics of the routed levels; without them every figure is an estimate
export LANE_SPEF=${LANE_SPEF-build/runoff_lane/final.spef}
export TOP_SPEF=${TOP_SPEF-build/runoff/final.spef}
for spef in $LANE_SPEF $TOP_SPEF; do
  [ -s "$spef" ] || fail "no parasitics in $spef"
done
if [ -n "$LANE_SPEF" ] && [ -n "$TOP_SPEF" ]; then
  basis="with parasitics"
else
  basis="estimate, without parasitics"
  echo "$check_name: parasitics missing at one level, so the figures are estimates"
fi

# Collect the files of the netlist simulation
list=$work/files.f
design_files "$list"
echo "tb/runoff_tb.sv" >> "$list"
for run in workload partial idle drain; do
  [ -s "tests/cases/$run/count.txt" ] || fail "no vectors in tests/cases/$run (make cases)"
done

# Take the simulator commands from tools/power.mk
power_command() {
  make -s --no-print-directory -f tools/power.mk \
    --eval "show-command: ; @echo '\$($1)'" show-command
}
sim=$(power_command POWER_SIM)
sim_activity=$(power_command POWER_SIM_ACTIVITY)
[ -n "$sim" ] && [ -n "$sim_activity" ] || fail "no simulator command in tools/power.mk"

# Print the cycle of the first log line that matches a pattern
log_cycle() {
  sed -n "s/^cycle \([0-9]*\): $2.*/\1/p" "$1" | head -1
}

# Print the value of a bench figure
log_figure() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$1" | head -1
}

# Write the enabled cycles and clock edges of each SRAM in a SAIF file
sram_enables() {
  awk -v period="$period_ps" '
    /^\(INSTANCE / {
      name = substr($0, 11)
      gsub(/\\/, "", name)
      path[++depth] = name
      next
    }
    /^\(NET/ { path[++depth] = "NET"; next }
    /^\)/ { depth--; next }
    depth >= 2 && path[depth - 1] ~ /u_ram$/ && ($1 == "(ce_in" || $1 == "(clk") {
      match($0, /\(T1 [0-9]+\)/)
      high = substr($0, RSTART + 4, RLENGTH - 5)
      match($0, /\(TX [0-9]+\)/)
      unknown = substr($0, RSTART + 4, RLENGTH - 5)
      match($0, /\(TC [0-9]+\)/)
      toggles = substr($0, RSTART + 4, RLENGTH - 5)
      sram = ""
      for (level = 3; level < depth; level++)
        sram = sram (sram == "" ? "" : "/") path[level]
      if ($1 == "(ce_in")
        enabled[sram] = int((high + unknown) / period + 0.5)
      else
        edges[sram] = int(toggles / 2)
    }
    /^\(DURATION / { duration = $2 + 0 }
    END {
      for (sram in enabled)
        printf "%s\t%d\t%d\t%.4f\n", sram, enabled[sram], edges[sram], enabled[sram] * period / duration
    }' "$1" | sort
}

# Run each bench case twice on the netlist: whole, to see it pass and to
# find its window, then again for the activity of the window alone
activity_files=""
for run in workload partial idle mbist; do
  log=$work/$run.log
  echo "$check_name: $run, whole run, log in $log"
  FILE_LIST=$list PLUSARGS="+test=$run +period_ns=$period_ns" timeout 1800 bash -c "$sim" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || { tail -20 "$log"; fail "the $run run ended with exit code $status"; }
  [ "$(tail -1 "$log")" = "BENCH PASS" ] || { tail -20 "$log"; fail "the $run run did not pass"; }

  # Find the window: a steady view, the idle time or the first steps of the memory test
  case $run in
    workload | partial)
      from=$(log_cycle "$log" "view 0 of $run complete")
      to=$(log_cycle "$log" "view 1 of $run complete")
      [ -n "$from" ] && [ -n "$to" ] || fail "no view ends in $log"
      from=$((from * period_ps))
      to=$((to * period_ps))
      ;;
    idle)
      from=$(log_figure "$log" idle_start_ns)
      to=$(log_figure "$log" idle_end_ns)
      [ -n "$from" ] && [ -n "$to" ] || fail "no idle window in $log"
      from=$((from * 1000))
      to=$((to * 1000))
      ;;
    mbist)
      # Take the first four steps, which test one SRAM of the top beside those of the lanes
      from=$(log_cycle "$log" "raising mbist_start")
      [ -n "$from" ] || fail "no memory test start in $log"
      from=$(((from + 100) * period_ps))
      to=$((from + 4 * 2560 * period_ps))
      ;;
  esac
  echo "$check_name: $run window $((from / 1000)) ns to $((to / 1000)) ns"

  # Record the window's activity; the run is cut at its end
  saif=$work/$run.saif
  log=$work/$run.activity.log
  rm -f "$saif"
  echo "$check_name: $run, activity, log in $log"
  FILE_LIST=$list PLUSARGS="+test=$run +period_ns=$period_ns" ACTIVITY=$saif FROM_PS=$from TO_PS=$to \
    timeout 5400 bash -c "$sim_activity" > "$log" 2>&1
  grep -E "^(ERROR|BENCH FAIL)|%Error|error:" "$log" && fail "the $run activity run failed"
  [ -s "$saif" ] || fail "no activity written for $run"

  # Take out the backslashes that the simulator puts before dots and dollars
  # in escaped instance names, because timing analysis escapes only brackets
  sed -i '/^(INSTANCE /s/\\\([^][]\)/\1/g' "$saif"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$saif")
  # The run ends on its last event before the window's end, which at a
  # period that is not a whole number of ns can fall a few ps short
  [ -n "$duration" ] && [ $((to - from - duration)) -ge 0 ] && [ $((to - from - duration)) -lt "$period_ps" ] \
    || fail "the $run activity covers ${duration:-no} ps, not $((to - from))"
  activity_files+=" $run $saif"

  # Count the SRAM enables of the window
  sram_enables "$saif" > "$work/$run.sram.tsv"
  [ "$(wc -l < "$work/$run.sram.tsv")" -eq 52 ] || fail "found $(wc -l < "$work/$run.sram.tsv") of 52 SRAMs in $saif"
done

# Compute the power of every window at the typical corner
log=$work/sta.log
echo "$check_name: power at the typical corner, log in $log"
ACTIVITY_FILES=$activity_files timeout 3600 sta -no_splash -exit scripts/power_ratios.tcl > "$log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$log"; fail "timing analysis ended with exit code $status"; }
grep "^power_ratios:.*_mw" "$log"
for run in workload partial idle mbist; do
  grep -q "^power_ratios: $run cells_mw" "$log" || fail "no power for $run in $log"
done
power() {
  awk -v run="$1" -v field="$2" '$2 == run { for (i = 3; i < NF; i++) if ($i == field) print $(i + 1) }' \
    <(grep "^power_ratios:.*_mw" "$log")
}
verdict=PASS

# Hold idle and partial standard-cell power to their shares of the workload
workload_mw=$(power workload cells_mw)
for run in idle partial; do
  limit=${run}_limit
  ratio=$(awk -v a="$(power $run cells_mw)" -v b="$workload_mw" 'BEGIN { printf "%.3f", a / b }')
  if awk -v r="$ratio" -v l="${!limit}" 'BEGIN { exit !(r <= l) }'; then
    result=pass
  else
    result=FAIL
    verdict=FAIL
  fi
  echo "$check_name: $run standard cells $(power $run cells_mw) mW of $workload_mw mW, ratio $ratio (limit ${!limit}, $basis) $result"
done

# Find SRAMs enabled while idle or in a disabled lane
count_enables() {
  awk -F '\t' -v pattern="$2" '$1 ~ pattern { total += $2; if ($2 > 0) { srams++; print "  " $1 " enabled " $2 " cycles" } }
    END { print "total", total + 0, srams + 0 }' "$1"
}
for check in "idle:." "partial:^u_lane[23]/"; do
  run=${check%%:*}
  counts=$(count_enables "$work/$run.sram.tsv" "${check#*:}")
  summary=$(tail -1 <<< "$counts")
  cycles=$(cut -d ' ' -f 2 <<< "$summary")
  srams=$(cut -d ' ' -f 3 <<< "$summary")
  head -n -1 <<< "$counts"
  if [ "$cycles" -eq 0 ]; then
    result=pass
  else
    result=FAIL
    verdict=FAIL
  fi
  case $run in
    idle) where="over the idle window" ;;
    partial) where="in lanes 2 and 3 of the partial run" ;;
  esac
  echo "$check_name: $cycles SRAM enable cycles in $srams SRAMs $where $result"
done

# Report the workload's SRAM duties and their power for the IR analysis
echo "$check_name: workload SRAM enable duty (SRAM, enabled cycles, clock edges, duty)"
sed 's/^/  /' "$work/workload.sram.tsv"
awk -F '\t' -v full="$sram_full_mw" -v rest="$sram_idle_mw" -v name="$check_name" '
  {
    mw = full * $4 + rest * (1 - $4)
    level = ($1 ~ /^u_lane/) ? "lane" : "top"
    total[level] += mw
    count[level]++
    sum += mw
  }
  END {
    printf "%s: SRAM power for IR: macro_mw.fakeram_256x64 = %.3f (average of %d SRAMs)\n", name, sum / NR, NR
    printf "%s: lane SRAMs %.3f mW each on average, %.3f mW for each lane\n", name, total["lane"] / count["lane"], total["lane"] / 4
    printf "%s: top SRAMs %.3f mW each on average, %.3f mW in all\n", name, total["top"] / count["top"], total["top"]
    printf "%s: all 52 SRAMs %.3f mW\n", name, sum
  }' "$work/workload.sram.tsv"

# Report every run, with the SRAMs both from Liberty and by the rule for IR
for run in workload partial idle mbist; do
  rule_mw=$(awk -F '\t' -v full="$sram_full_mw" -v rest="$sram_idle_mw" \
    '{ sum += full * $4 + rest * (1 - $4) } END { printf "%.3f", sum }' "$work/$run.sram.tsv")
  echo "$check_name: $run standard cells $(power $run cells_mw) mW, SRAM macros $(power $run macro_mw) mW" \
    "($rule_mw mW by the rule), total $(power $run total_mw) mW ($basis)"
done
echo "POWER_RATIOS $verdict"
[ $verdict = PASS ]
