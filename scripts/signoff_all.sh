#!/usr/bin/env bash
# Build both levels and sign them off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/signoff
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
started=$(date +%s)
failed=0
: > "$summary"

# Run a step, note its result and time
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "signoff_all: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  local verdict
  verdict=$(grep -h -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log_dir/$name.log" | tail -n 1)
  printf '%-22s %-5s %6d s  %s\n' "$name" "$result" $(( $(date +%s) - begin )) "$verdict" | tee -a "$summary"
}

# Build the tile, then the top on the tile's views
step build-tile make THREADS="$threads" tile
step build-top make THREADS="$threads" top

# Sign off each level
# SIGNOFF OPEN exits 0 as well, with every miss on the pending list.
step signoff-tile signoff run signoff/dsv_tile.toml -j "$threads" --out build/signoff/dsv_tile
step signoff-top signoff run signoff/dsv_top.toml -j "$threads" --out build/signoff/dsv_top

# Run the project's own checks
step check-routed make THREADS="$threads" check-routed
step check-cells make THREADS="$threads" check-cells-final
step check-fourstate make check-fourstate
step check-scan make THREADS="$threads" check-scan
step check-flat-timing make THREADS="$threads" check-flat-timing

elapsed=$(( $(date +%s) - started ))
printf 'total                        %6d s, %d failed\n' "$elapsed" "$failed" | tee -a "$summary"
exit $(( failed ? 1 : 0 ))
