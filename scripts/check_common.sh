# Shared steps of the project's own checks

# Print the verdict line and stop
fail() {
  echo "$check_name: $*"
  echo "$check_verdict FAIL"
  exit 1
}

# Take a simulator command from the environment, else from tools/checks.mk
simulator_command() {
  local name=$1
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
    return
  fi
  make -s --no-print-directory -f tools/checks.mk \
    --eval "show-command: ; @echo '\$($name)'" show-command
}

# Write functional models of the kit's logic cells from its slow Liberty.
# The clock gate has no function in Liberty, so its model comes from sim/.
cell_models() {
  local out=$1
  local lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
  local script=""
  local lib
  if [ -s "$out" ]; then
    return
  fi
  mkdir -p "$(dirname "$out")"
  for lib in "$lib_dir"/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*; do
    script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
  done
  # Each check writes a file of its own and renames it into place, since the
  # checks run side by side: with one shared temporary file, two of them
  # once left the models with the fillers alone
  local partial=$out.$BASHPID
  echo "$check_name: writing cell models to $out"
  yosys -q -p "$script write_verilog -noattr $partial" > "$partial.log" 2>&1 \
    || fail "cell models could not be written, see $partial.log"

  # Add empty taps, fillers and decaps, which have no Liberty function
  sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\).*/module \1; endmodule/p' \
    "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"/lef/asap7sc7p5t_28_*_1x_*.lef >> "$partial"
  grep -q "^module SDFHx1_ASAP7_75t_L" "$partial" \
    || fail "cell models in $partial lack the scan flop, see $partial.log"
  mv -f "$partial" "$out"
  mv -f "$partial.log" "$out.log"
}

# Write the file list of the design: netlists from LANE_NETLIST and
# TOP_NETLIST where given, sources from RTL_DIR (default rtl) for the rest,
# and the SRAM model from SRAM_MODEL (default sim/fakeram_256x64.sv)
design_files() {
  local list=$1
  local rtl_dir=${RTL_DIR:-rtl}
  local netlist file defined sources modules
  netlists=()
  : > "$list"
  for netlist in ${LANE_NETLIST:-} ${TOP_NETLIST:-}; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    netlists+=("$netlist")
  done
  modules=$(cat /dev/null "${netlists[@]}" | sed -n 's/^ *module \+\([A-Za-z_0-9]\+\).*/\1/p' | sort -u)

  # Add the models, then the cells where a netlist is given
  [ -s "${SRAM_MODEL:-sim/fakeram_256x64.sv}" ] || fail "no SRAM model ${SRAM_MODEL:-}"
  echo "${SRAM_MODEL:-sim/fakeram_256x64.sv}" >> "$list"
  echo "sim/ICGx1_ASAP7_75t_R.sv" >> "$list"
  if [ ${#netlists[@]} -gt 0 ]; then
    cell_models build/checks/cells/asap7_cells.v
    echo "build/checks/cells/asap7_cells.v" >> "$list"
    printf '%s\n' "${netlists[@]}" >> "$list"
  fi

  # Add the sources of every module that no netlist holds
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/runoff.json"))["files"]))') \
    || fail "cannot read designs/runoff.json"
  for file in $sources; do
    file=$rtl_dir/${file#rtl/}
    [ -s "$file" ] || fail "source $file is missing"
    defined=$(sed -n 's/^ *module \+\([A-Za-z_0-9]\+\).*/\1/p' "$file")
    if [ -n "$defined" ] && grep -qxF "$defined" <<< "$modules"; then
      echo "$check_name: $defined taken from the netlist"
      continue
    fi
    echo "$file" >> "$list"
  done
}
