#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "fourstate: $1"
  echo "FAIL fourstate"
  exit 1
}

work=${FOURSTATE_WORK:-build/checks/fourstate}
rtl_folder=${FOURSTATE_RTL:-rtl}
case_folder=${FOURSTATE_CASE:-tests/cases/short}
cycles=${FOURSTATE_CYCLES:-1500}
tile_netlist=${FOURSTATE_TILE_NETLIST:-}
kit_models=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work"

# Check the tools
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

# Take the RTL file list of the top
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open("designs/dsv_top.json"))["files"]))') \
  || fail "cannot read the file list in designs/dsv_top.json"
sources=()
while read -r file; do
  file=${file/#rtl\//$rtl_folder/}
  if [[ -n $tile_netlist && $file == */dsv_tile*.sv ]]; then
    continue
  fi
  [[ -f $file ]] || fail "missing RTL file: $file"
  sources+=("$file")
done <<< "$files"
echo "fourstate: ${#sources[@]} RTL files from $rtl_folder"

# Copy the SRAM models without their specify blocks
# Icarus cannot parse the edge-sensitive path in the fakeram models (syntax error at the specify block).
for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64; do
  [[ -f $kit_models/$macro.v ]] || fail "missing kit model: $kit_models/$macro.v"
  sed '/^ *specify/,/^ *endspecify/d' "$kit_models/$macro.v" > "$work/$macro.v"
  grep -q "^module $macro\b" "$work/$macro.v" || fail "no module $macro in $work/$macro.v"
  ! grep -q specify "$work/$macro.v" || fail "specify block left in $work/$macro.v"
  sources+=("$work/$macro.v")
done

# Take the tile from its netlist when one is given
# The kit's cell models are for the R library only, so the L and SL cells get renamed copies.
if [[ -n $tile_netlist ]]; then
  [[ -f $tile_netlist ]] || fail "missing tile netlist: $tile_netlist"
  cell_files=()
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    cell_files+=("$kit_models/stdcell/asap7sc7p5t_$file.v")
  done
  cell_files+=("$kit_models/stdcell/dff.v")
  for file in "${cell_files[@]}"; do
    [[ -f $file ]] || fail "missing kit model: $file"
  done
  cat "${cell_files[@]}" | sed '/^\s*specify/,/^\s*endspecify/d' > "$work/cells_R.v"
  for threshold in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$work/cells_R.v" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" > "$work/cells_$threshold.v"
  done
  sources+=("$tile_netlist" "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")
  echo "fourstate: tile from $tile_netlist"
fi

# Compile
# Icarus has no concurrent assertions, so only the immediate ones are kept.
harness=(tests/fourstate/icgx1_model.sv tests/fourstate/dsv_fourstate_tb.sv)
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -gsupported-assertions -s dsv_fourstate_tb -o "$work/fourstate.vvp" \
  "${sources[@]}" "${harness[@]}" > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }
echo "fourstate: $(grep -c sorry "$work/compile.log" || true) Icarus notes in $work/compile.log"

# Simulate
echo "fourstate: simulating $cycles cycles after reset"
status=0
timeout 900 vvp -n "$work/fourstate.vvp" +case="$case_folder" +cycles="$cycles" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $work/run.log"
! grep -q '^WARNING\|^ERROR' "$work/run.log" || fail "the simulator warned while reading the case, see $work/run.log"
verdict=$(grep '^FOURSTATE ' "$work/run.log" | tail -n 1)
[[ $verdict == "FOURSTATE PASS" ]] || fail "${verdict:-no verdict in $work/run.log}"
echo "PASS fourstate"
