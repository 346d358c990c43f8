#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

fail() {
  echo "scan_shift: $1"
  echo "FAIL scan_shift"
  exit 1
}

elapsed() {
  echo "scan_shift: $1 took $((SECONDS - $2)) s"
}

# Read the options
# Paths are taken from where the script is called, then the script works from the checkout's root.
root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/dsv_top/views/dsv_top.v
tile=$root/build/dsv_tile/views/dsv_tile.v
work=$root/build/checks/scan_shift
threads=6
seed=1
breaking=()
while (($#)); do
  case $1 in
    --top) top=$(realpath -m "${2:?}"); shift 2 ;;
    --tile) tile=$(realpath -m "${2:?}"); shift 2 ;;
    --work) work=$(realpath -m "${2:?}"); shift 2 ;;
    --threads) threads=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    --break|--break-enable) breaking=("$1" "${2:?}"); shift 2 ;;
    *) fail "unknown option $1 (options: --top FILE --tile FILE --work DIR --threads N --seed N --break CHAIN --break-enable CHAIN)" ;;
  esac
done
cd "$root"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "--threads needs a positive number"
[[ $seed =~ ^[0-9]+$ ]] || fail "--seed needs a number"

# Check the tools and inputs
for tool in python3 verilator make c++ timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for file in "$top" "$tile"; do
  [[ -s $file ]] || fail "missing netlist: $file"
done
mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/{chains.json,stimulus.hex,shift.txt,result.txt,cells.v,scan_shift_tb.sv,sources.txt,*_broken.v,*_renamed.v}

# Trace the chains and write the bench
start=$SECONDS
python3 scripts/scan_shift.py prepare --top "$top" --tile "$tile" --work "$work" --seed "$seed" "${breaking[@]}" \
  | tee "$work/prepare.log" || fail "netlist tracing failed, see $work/prepare.log"
elapsed "tracing" $start

# Build the simulation
# Lint warnings are expected from netlists, so only errors stop the build.
start=$SECONDS
echo "scan_shift: building with $(verilator --version) on $threads threads"
timeout 1800 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_shift_tb \
  -Mdir "$work/obj" -o scan_shift_sim -f "$work/sources.txt" > "$work/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"; fail "build failed, see $work/build.log"; }
[[ -x $work/obj/scan_shift_sim ]] || fail "no simulator built, see $work/build.log"
elapsed "build" $start

# Shift
start=$SECONDS
set +e
(cd "$work" && timeout 900 obj/scan_shift_sim +verilator+seed+"$seed" +verilator+rand+reset+2) 2>&1 \
  | tee "$work/run.log" | grep --line-buffered '^scan_shift:'
status=${PIPESTATUS[0]}
set -e
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $work/run.log"
grep -q '^scan_shift: simulation done' "$work/run.log" || fail "simulation did not finish, see $work/run.log"
elapsed "simulation" $start

# Compare the shifted patterns with the traced chains
if ! python3 scripts/scan_shift.py judge --work "$work" | tee "$work/result.txt"; then
  grep -q '^FAIL' "$work/result.txt" || echo "FAIL scan_shift"
  exit 1
fi
