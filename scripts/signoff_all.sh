#!/usr/bin/env bash
# Build both levels and sign them off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# Sign-off's jobs change no result, only its time; the top's run held up to
# 15 GB at 12 jobs.
jobs=${SIGNOFF_JOBS:-12}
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
# The tile's sign-off reads only the tile's results, so it runs beside the
# top's build, with four jobs; its failure count comes back through a file.
# SIGNOFF OPEN exits 0 as well, with every miss on the pending list.
step build-tile make THREADS="$threads" tile
rm -f "$log_dir/signoff-tile.failed"
(
  failed=0
  step signoff-tile signoff run signoff/dsv_tile.toml -j 4 --out build/signoff/dsv_tile
  echo "$failed" > "$log_dir/signoff-tile.failed"
) &
tile_signoff=$!
step build-top make THREADS="$threads" top
wait "$tile_signoff"
if [[ $(cat "$log_dir/signoff-tile.failed" 2>/dev/null) != 0 ]]; then
  failed=$((failed + 1))
fi

# Sign off the top alone, since its run and the flat timing both need much memory
step signoff-top signoff run signoff/dsv_top.toml -j "$jobs" --out build/signoff/dsv_top

# Run the project's own checks
step check-routed make THREADS="$threads" check-routed
step check-cells make THREADS="$threads" check-cells-final
step check-fourstate make check-fourstate
step check-scan make THREADS="$threads" check-scan
step check-scan-selftest make THREADS="$threads" check-scan-selftest
step check-flat-timing make THREADS="$threads" check-flat-timing

elapsed=$(( $(date +%s) - started ))
printf 'total                        %6d s, %d failed\n' "$elapsed" "$failed" | tee -a "$summary"
exit $(( failed ? 1 : 0 ))
