#!/usr/bin/env bash
# Flat timing across the hierarchy
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: $1"
  echo "FAIL flat_timing"
  exit 1
}

work=${FLAT_WORK:-build/checks/flat_timing}
jobs=${FLAT_JOBS:-6}
modes=${FLAT_MODES:-func capture shift}
corners=${FLAT_CORNERS:-SS FF}
skew_limit=${FLAT_SKEW_LIMIT:-100}
extra_sdc=${FLAT_EXTRA_SDC:-}
time_limit=${FLAT_TIME_LIMIT:-1800}
top_netlist=${FLAT_TOP_NETLIST:-build/dsv_top/views/dsv_top.v}
tile_netlist=${FLAT_TILE_NETLIST:-build/dsv_tile/views/dsv_tile.v}
declare -A top_spef=([SS]=${FLAT_TOP_SPEF_SS:-build/dsv_top/views/dsv_top_ss.spef}
  [FF]=${FLAT_TOP_SPEF_FF:-build/dsv_top/views/dsv_top_ff.spef})
declare -A tile_spef=([SS]=${FLAT_TILE_SPEF_SS:-build/dsv_tile/views/dsv_tile_ss.spef}
  [FF]=${FLAT_TILE_SPEF_FF:-build/dsv_tile/views/dsv_tile_ff.spef})

# Check the settings
[[ $jobs =~ ^[1-6]$ ]] || fail "FLAT_JOBS must be 1 to 6, not $jobs"
[[ $skew_limit =~ ^[0-9]+([.][0-9]+)?$ ]] || fail "FLAT_SKEW_LIMIT must be a number of ps, not $skew_limit"
[[ $time_limit =~ ^[0-9]+$ ]] || fail "FLAT_TIME_LIMIT must be a number of seconds, not $time_limit"
for mode in $modes; do
  [[ $mode =~ ^(func|capture|shift)$ ]] || fail "unknown mode $mode"
done
for corner in $corners; do
  [[ $corner =~ ^(SS|FF)$ ]] || fail "unknown corner $corner"
done

# Check the tools and inputs
for tool in sta timeout sha256sum; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7/lib/NLDM ]] || fail "no ASAP7 Liberty under FLOW_HOME"
inputs=("$top_netlist" "$tile_netlist" constraints/dsv_top.sdc /opt/signoff/sdc.tcl)
for corner in $corners; do
  inputs+=("${top_spef[$corner]}" "${tile_spef[$corner]}")
done
if [[ -n $extra_sdc ]]; then
  inputs+=("$extra_sdc")
fi
for file in "${inputs[@]}"; do
  [[ -s $file ]] || fail "missing or empty input: $file"
done

# Run one session a mode and corner, at most $jobs at a time
run_session() {
  local mode=$1 corner=$2
  local folder=$work/${mode}_$corner
  local start=$SECONDS status=0
  mkdir -p "$folder"
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$folder" FLAT_SKEW_LIMIT="$skew_limit" \
    FLAT_EXTRA_SDC="$extra_sdc" FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="${top_spef[$corner]}" \
    FLAT_TILE_NETLIST="$tile_netlist" FLAT_TILE_SPEF="${tile_spef[$corner]}" \
    timeout "$time_limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$folder/session.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$folder/status"
  echo "flat_timing: $mode $corner ended with status $status after $((SECONDS - start)) s"
}

mkdir -p "$work"
rm -rf "$work"/{func,capture,shift}_{SS,FF} "$work/summary.txt"
sessions=()
start=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= jobs )); do
      wait -n || true
    done
    echo "flat_timing: starting $mode $corner"
    run_session "$mode" "$corner" &
    sessions+=("${mode}_$corner")
  done
done
wait
wall=$((SECONDS - start))

# Collect each session's figures
# Status 0 passed, 2 failed a check with a complete report, anything else is a tool error.
declare -A figure
failed=()
for session in "${sessions[@]}"; do
  folder=$work/$session
  [[ -s $folder/status ]] || { failed+=("$session: the session left no status"); continue; }
  read -r status seconds < "$folder/status"
  figure[$session,time]=$seconds
  if [[ $status -ne 0 && $status -ne 2 ]]; then
    tail -n 20 "$folder/session.log"
    failed+=("$session: tool error, status $status, see $folder/session.log")
    figure[$session,verdict]=ERROR
    continue
  fi
  [[ -s $folder/results.txt ]] || { failed+=("$session: no results in $folder"); figure[$session,verdict]=ERROR; continue; }
  while read -r key value; do
    if [[ $key == failure ]]; then
      failed+=("$session: $value")
    else
      figure[$session,$key]=$value
    fi
  done < "$folder/results.txt"
  verdict=${figure[$session,verdict]:-}
  if [[ $verdict != PASS && $verdict != FAIL ]] || [[ $verdict == PASS && $status -ne 0 ]]; then
    failed+=("$session: no verdict in $folder/results.txt")
  elif [[ $verdict == FAIL ]] && ! grep -q '^failure ' "$folder/results.txt"; then
    failed+=("$session: FAIL without a reason in $folder/results.txt")
  fi
  warnings=$(grep -o '^Warning [0-9]*' "$folder/session.log" | sort | uniq -c | awk '{printf "%s%s x%d", sep, $3, $1; sep=", "}')
  figure[$session,warnings]=${warnings:-none}
done

# Name a figure, or a dash where the session has none
value() {
  echo "${figure[$1,$2]:--}"
}

# Describe an input file
describe() {
  printf "%-13s %s, %d bytes, sha256 %.12s\n" "$1" "$2" "$(stat -c %s "$2")" "$(sha256sum "$2" | cut -d' ' -f1)"
}

# Write the summary
path_keys=(port_col_setup port_col_hold port_cfg_setup port_cfg_hold port_flag_setup port_flag_hold
  bus_in_setup bus_in_hold bus_between_setup bus_between_hold bus_out_setup bus_out_hold)
summary=$work/summary.txt
{
  echo "Flat timing of dsv_top with eight dsv_tile copies"
  echo
  echo "command       scripts/flat_timing.sh, modes $modes, corners $corners, $jobs sessions at a time"
  describe "top netlist" "$top_netlist"
  describe "tile netlist" "$tile_netlist"
  for corner in $corners; do
    describe "top SPEF $corner" "${top_spef[$corner]}"
    describe "tile SPEF $corner" "${tile_spef[$corner]}"
  done
  [[ -z $extra_sdc ]] || describe "extra SDC" "$extra_sdc"
  echo "skew limit    $skew_limit ps between launch and capture clock pins"
  echo "wall time     $wall s"
  echo
  echo "Slack and skew in ps, setup at SS only"
  printf "%-11s %9s %11s %9s %11s %9s  %-15s %6s  %s\n" session "setup WNS" "setup TNS" "hold WNS" "hold TNS" "skew" "skew class" "time" verdict
  for session in "${sessions[@]}"; do
    printf "%-11s %9s %11s %9s %11s %9s  %-15s %5ss  %s\n" "$session" "$(value "$session" setup_wns)" \
      "$(value "$session" setup_tns)" "$(value "$session" hold_wns)" "$(value "$session" hold_tns)" \
      "$(value "$session" skew_max)" "$(value "$session" skew_class)" "$(value "$session" time)" "$(value "$session" verdict)"
  done
  echo
  echo "Worst slack of the tile ports and the through bus in ps, over all tiles"
  printf "%-20s" "paths"
  for session in "${sessions[@]}"; do
    printf " %11s" "$session"
  done
  echo
  for key in "${path_keys[@]}"; do
    printf "%-20s" "$key"
    for session in "${sessions[@]}"; do
      printf " %11s" "$(value "$session" "$key")"
    done
    echo
  done
  for corner in $corners; do
    [[ -n ${figure[func_$corner,arrival_top]:-} ]] || continue
    echo
    echo "Clock arrival at register clock pins in ps, func $corner (min, mean, max, spread, tile port)"
    for group in top SRAM tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7; do
      printf "  %-8s %s\n" "$group" "$(value "func_$corner" "arrival_$group")"
    done
  done
  echo
  echo "Timing misses (setup at SS, hold at SS and FF; each fails the check)"
  misses=0
  for session in "${sessions[@]}"; do
    for role in setup hold; do
      wns=${figure[$session,${role}_wns]:-}
      if [[ -n $wns && $wns == -* ]]; then
        echo "  $session $role: WNS $wns ps, TNS $(value "$session" "${role}_tns") ps, $(value "$session" "${role}_violations") endpoints"
        misses=$((misses + 1))
      fi
    done
    for key in "${path_keys[@]}"; do
      slack=${figure[$session,$key]:-}
      if [[ -n $slack && $slack == -* ]]; then
        echo "  $session $key: worst slack $slack ps"
        misses=$((misses + 1))
      fi
    done
  done
  [[ $misses -gt 0 ]] || echo "  none"
  echo
  echo "Pins over the Liberty's slew and capacitance limits, flat (reported, not judged here)"
  printf "%-11s %6s %6s %8s  %s\n" session slew cap "in tiles" "worst pin:value/limit"
  for session in "${sessions[@]}"; do
    printf "%-11s %6s %6s %8s  %s\n" "$session" "$(value "$session" slew_violations)" "$(value "$session" cap_violations)" \
      "$(value "$session" limit_in_tiles)" "$(value "$session" limit_worst)"
  done
  echo
  echo "Tool warnings by message number"
  for session in "${sessions[@]}"; do
    echo "  $session: $(value "$session" warnings)"
  done
  echo
  echo "Reports per session: $work/<mode>_<corner>/report.txt, paths_*.rpt, tile_ports.rpt, through_bus.rpt"
  if [[ ${#failed[@]} -gt 0 ]]; then
    echo "FAIL flat_timing"
    printf "  %s\n" "${failed[@]}"
  else
    echo "PASS flat_timing"
  fi
} > "$summary"
cat "$summary"
echo "flat_timing: wrote $summary"
[[ ${#failed[@]} -eq 0 ]] || exit 1
