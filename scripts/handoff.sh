#!/usr/bin/env bash
# Hand-off views of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

build=${HANDOFF_BUILD:-build}
out=${HANDOFF_OUT:-build/handoff}
jobs=${HANDOFF_JOBS:-4}
time_limit=${HANDOFF_TIME_LIMIT:-3600}
levels="dsv_tile dsv_top"
readback_only=0

usage() {
  echo "usage: scripts/handoff.sh [--build DIR] [--out DIR] [--jobs N] [--readback-only [--levels LEVELS]]"
  exit 2
}

fail() {
  echo "handoff: $1"
  echo "FAIL handoff"
  exit 1
}

while (($#)); do
  case $1 in
    --build) (($# >= 2)) || usage; build=$2; shift 2 ;;
    --out) (($# >= 2)) || usage; out=$2; shift 2 ;;
    --jobs) (($# >= 2)) || usage; jobs=$2; shift 2 ;;
    --levels) (($# >= 2)) || usage; levels=$2; shift 2 ;;
    --readback-only) readback_only=1; shift ;;
    *) usage ;;
  esac
done

# Check the settings
[[ $jobs =~ ^[1-4]$ ]] || fail "--jobs must be 1 to 4, not $jobs"
[[ $time_limit =~ ^[0-9]+$ ]] || fail "HANDOFF_TIME_LIMIT must be a number of seconds, not $time_limit"
for level in $levels; do
  [[ $level =~ ^(dsv_tile|dsv_top)$ ]] || fail "unknown level $level"
done
[[ $readback_only == 1 || $levels == "dsv_tile dsv_top" ]] || fail "--levels needs --readback-only"
out=${out%/}
build=${build%/}

modes="func capture shift"
corners="ss tt ff"
declare -A database=([dsv_tile]=$build/dsv_tile/final.odb [dsv_top]=$build/dsv_top/hold.odb)
declare -A layout_def=([dsv_tile]=$build/dsv_tile/final.def [dsv_top]=$build/dsv_top/hold.def)
log_dir=$out/logs
manifest=$out/manifest.tsv

# List the hand-off files of a level
level_files() {
  local level=$1 corner mode
  echo "$level.gds"
  echo "$level.lef"
  for corner in $corners; do
    echo "${level}_$corner.lib"
  done
  echo "$level.v"
  for corner in $corners; do
    echo "${level}_$corner.spef"
  done
  for mode in $modes; do
    for corner in $corners; do
      echo "${level}_${mode}_$corner.sdc"
    done
  done
}

# Check the tools
for tool in openroad timeout sha256sum git; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[[ -n ${PYTHON_EXE:-} && -x $PYTHON_EXE ]] || fail "PYTHON_EXE does not name a Python"
"$PYTHON_EXE" -c "import klayout.db" 2>/dev/null || fail "$PYTHON_EXE has no klayout module"
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7 ]] || fail "no ASAP7 platform under FLOW_HOME"

# Run sessions in the background, at most $jobs at a time
# Each leaves its exit status and wall time in logs/NAME.status.
sessions=()
start_session() {
  local name=$1
  shift
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n || true
  done
  echo "handoff: starting $name"
  sessions+=("$name")
  (
    begin=$SECONDS
    status=0
    timeout "$time_limit" "$@" > "$log_dir/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - begin))" > "$log_dir/$name.status"
    echo "handoff: $name ended with status $status after $((SECONDS - begin)) s"
  ) &
}

# Check a session's log: status 0, no error, its last line, no warning while reading a hand-off file
# The kit's fill and tap cells have no Liberty, which link_design warns about.
problems=()
check_session() {
  local name=$1 done_pattern=$2 log=$log_dir/$1.log status seconds
  if [[ ! -s $log_dir/$name.status ]]; then
    problems+=("$name: the session left no status")
    return
  fi
  read -r status seconds < "$log_dir/$name.status"
  if [[ $status -ne 0 ]]; then
    problems+=("$name: exit status $status, see $log: $(grep -m1 -h -E '^(Error|\[ERROR)|FAIL' "$log" || true)")
  fi
  if grep -q '\[ERROR' "$log"; then
    problems+=("$name: $(grep -m1 '\[ERROR' "$log")")
  fi
  if ! grep -q -E "$done_pattern" "$log"; then
    problems+=("$name: the log does not end its work ($done_pattern), see $log")
  fi
  local warnings
  warnings=$(awk '
    /^readback: reading / { file = $3; next }
    /^readback: read / { file = ""; next }
    file != "" && /\[WARNING/ && !/\[WARNING ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)[^ ]* has no liberty cell\.$/ {
      print file ": " $0
    }' "$log" | head -n 5)
  if [[ -n $warnings ]]; then
    while read -r line; do
      problems+=("$name: warning while reading $line")
    done <<< "$warnings"
  fi
}

mkdir -p "$out"

# Collect the views
if [[ $readback_only == 0 ]]; then
  for level in $levels; do
    views=$build/$level/views
    inputs=("${database[$level]}" "${layout_def[$level]}" "constraints/$level.sdc" /opt/signoff/sdc.tcl)
    for file in $(level_files "$level"); do
      [[ $file == *.sdc ]] || inputs+=("$views/$file")
    done
    for corner in $corners; do
      inputs+=("$views/${level}_$corner.rpt")
    done
    for file in "${inputs[@]}"; do
      [[ -s $file ]] || fail "missing or empty input: $file"
    done
  done
  rm -rf "$out/dsv_tile" "$out/dsv_top" "$log_dir" "$manifest" "$out/readback.txt"
  mkdir -p "$log_dir"
  start=$SECONDS

  # Copy the views the flow wrote
  for level in $levels; do
    mkdir -p "$out/$level"
    for file in $(level_files "$level"); do
      [[ $file == *.sdc ]] || cp "$build/$level/views/$file" "$out/$level/$file"
    done
    echo "handoff: copied the views of $level from $build/$level/views"
  done

  # Write one SDC a mode and corner from the database, the top's first since they take longest
  # Each session reads one corner, so that the port budgets count from that
  # corner's own reference register. The func session at SS also compares the
  # netlist and abstract with the database.
  for level in dsv_top dsv_tile; do
    for mode in $modes; do
      for corner in $corners; do
        compare=""
        [[ $mode != func || $corner != ss ]] || compare=$log_dir/${level}_compare
        start_session "sdc_${level}_${mode}_$corner" env HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" \
          HANDOFF_CORNER="$corner" HANDOFF_BUILD="$build" HANDOFF_DATABASE="${database[$level]}" \
          HANDOFF_SDC="$out/$level/${level}_${mode}_$corner.sdc" HANDOFF_COMPARE="$compare" \
          openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl
      done
    done
  done
  wait

  # Check each SDC and its reference register
  # The session's log gives the register with its distance from the mean, for the manifest.
  declare -A reference shift_note
  for level in dsv_top dsv_tile; do
    for mode in $modes; do
      for corner in $corners; do
        name=${level}_${mode}_$corner
        check_session "sdc_$name" '^handoff_sdc: .* done in'
        if [[ ! -s $out/$level/$name.sdc ]]; then
          problems+=("sdc_$name: no $out/$level/$name.sdc")
          continue
        fi
        pins=$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' "$out/$level/$name.sdc" | \
          sed 's/^-reference_pin \[get_pins {//; s/}\]$//' | sort -u)
        line=$(sed -n 's/^handoff_sdc: .*: budgets count from \(.*\)$/\1/p' "$log_dir/sdc_$name.log")
        if [[ -z $pins || $pins == *$'\n'* ]]; then
          problems+=("sdc_$name: $name.sdc has no single reference pin")
        elif [[ $line != "$pins, "*" ps from the mean clock arrival of "*" ps" ]]; then
          problems+=("sdc_$name: the log does not give the reference pin $pins with its distance from the mean")
        else
          reference[$name]=$line
          echo "handoff: $name.sdc counts its budgets from $line"
        fi

        # Check that a shift file holds scan_en at the scan flops, not at the port
        [[ $mode == shift ]] || continue
        held=$(sed -n 's/^handoff_sdc: .*: scan_en held at 1 on \([0-9]*\) scan flops, its paths to \([0-9]*\) clock gates and \([0-9]*\) tiles cut$/\1 \2 \3/p' \
          "$log_dir/sdc_$name.log")
        if [[ ! $held =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]]; then
          problems+=("sdc_$name: the log does not say where scan_en is held")
          continue
        fi
        read -r flops gates tiles <<< "$held"
        pin_constants=$(grep -c '^set_case_analysis 1 \[get_pins {[^}]*/SE}\]$' "$out/$level/$name.sdc" || true)
        cuts=$(grep -c -x -F -- '    -from [get_ports {scan_en}]\' "$out/$level/$name.sdc" || true)
        if grep -q '^set_case_analysis .*\[get_ports {scan_en}\]' "$out/$level/$name.sdc"; then
          problems+=("sdc_$name: $name.sdc holds the port scan_en by case analysis")
        elif ((pin_constants != flops)); then
          problems+=("sdc_$name: $name.sdc holds $pin_constants SE pins at 1, the log $flops scan flops")
        elif ((cuts != (tiles > 0 ? 2 : 1))); then
          problems+=("sdc_$name: $name.sdc has $cuts false paths from scan_en")
        else
          cut="the SE pins of the $gates clock gates"
          ((gates != 1)) || cut="the SE pin of the clock gate"
          ((tiles == 0)) || cut="$cut and through the scan_en pins of the $tiles tiles"
          shift_note[$name]="scan_en held at 1 on the SE pins of the $flops scan flops, its paths to $cut cut"
          echo "handoff: $name.sdc holds scan_en at 1 on $flops scan flops and cuts its paths to $cut"
        fi
      done
    done
  done
  if ((${#problems[@]})); then
    printf 'handoff: %s\n' "${problems[@]}"
    fail "the SDCs were not written"
  fi
  echo "handoff: wrote the SDCs in $((SECONDS - start)) s"

  # Write the manifest
  commit=$(git rev-parse HEAD)
  if [[ -n $(git status --porcelain) ]]; then
    commit="$commit-dirty"
  fi
  {
    printf 'file\tbytes\tsha256\tdatabase\tdatabase_sha256\tcommit\tnote\n'
    for level in $levels; do
      views=$build/$level/views
      database_sha=$(sha256sum "${database[$level]}" | cut -d' ' -f1)
      for file in $(level_files "$level"); do
        path=$out/$level/$file
        case $file in
          *.gds)
            note="KLayout stream of ${layout_def[$level]} (sha256 $(sha256sum "${layout_def[$level]}" | cut -d' ' -f1)), written with the database, and the kit's cell layouts" ;;
          *.lef)
            note="write_abstract_lef -bloat_occupied_layers" ;;
          *.lib)
            corner=${file%.lib}
            corner=${corner##*_}
            report=$views/${level}_$corner.rpt
            note="write_timing_model at $(sed -n 's/^corner *//p' "$report"), $(sed -n 's/^basis *//p' "$report"); $(sed -n 's/^input slew *//p' "$report")" ;;
          *.v)
            note="write_verilog, without supply pins, fill and tap cells included" ;;
          *.spef)
            corner=${file%.spef}
            corner=${corner##*_}
            if cmp -s <(tail -n +4 "$path") <(tail -n +4 "$out/$level/${level}_ss.spef") && \
              [[ $(sed -n 3p "$path") == '*DATE '* ]]; then
              note="extract_parasitics with the kit's rcx_patterns.rules, its one RC set; the ss, tt and ff files are one extraction and differ only in their *DATE line"
            else
              note="extract_parasitics with the kit's rcx_patterns.rules in the $corner session; differs from ${level}_ss.spef beyond its *DATE line"
            fi ;;
          *.sdc)
            name=${file%.sdc}
            corner=${name##*_}
            mode=${name%_*}
            mode=${mode##*_}
            note="write_sdc of constraints/$level.sdc read on the database with SIGNOFF_MODE=$mode and the clock propagated, with the $corner Liberty and SPEF alone, each derate written once and sorted by its cells; times in ps, loads in fF; port budgets from the register clock pin nearest the $corner mean clock arrival (${reference[$name]})"
            [[ $mode != shift ]] || note="$note; ${shift_note[$name]}" ;;
        esac
        printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$level/$file" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)" \
          "${database[$level]}" "$database_sha" "$commit" "$note"
      done
    done
  } > "$manifest"
  echo "handoff: wrote $manifest, $(($(wc -l < "$manifest") - 1)) files, commit $commit"
fi

# Read every view back
echo "handoff: reading back $levels in $out"
mkdir -p "$log_dir"
readback_start=$SECONDS
problems=()
sessions=()

# Check the files against the manifest
[[ -s $manifest ]] || fail "no manifest $manifest"
[[ $(head -n 1 "$manifest") == $'file\tbytes\tsha256\tdatabase\tdatabase_sha256\tcommit\tnote' ]] || fail "$manifest has no header"
declare -A listed
while IFS=$'\t' read -r file bytes sha rest; do
  listed[$file]=$sha
done < <(tail -n +2 "$manifest")
for level in $levels; do
  for file in $(level_files "$level"); do
    path=$out/$level/$file
    if [[ ! -s $path ]]; then
      problems+=("manifest: missing or empty file $path")
    elif [[ -z ${listed[$level/$file]:-} ]]; then
      problems+=("manifest: $level/$file is not listed")
    elif [[ $(sha256sum "$path" | cut -d' ' -f1) != "${listed[$level/$file]}" ]]; then
      problems+=("manifest: $level/$file differs from its sha256 in the manifest")
    fi
  done
done
for file in $(printf '%s\n' "${!listed[@]}" | sort); do
  [[ " $levels " == *" ${file%%/*} "* ]] || continue
  [[ -e $out/$file ]] || problems+=("manifest: listed file $file is missing")
done
echo "handoff: checked ${#listed[@]} manifest rows"

# Start the read-back sessions, the top's timing first
# Every mode and corner is timed in a session of its own, with that corner's
# Liberty, SPEF and SDC alone.
for level in dsv_top dsv_tile; do
  [[ " $levels " == *" $level "* ]] || continue
  for mode in $modes; do
    for corner in $corners; do
      start_session "readback_${level}_${mode}_$corner" env HANDOFF_LEVEL="$level" HANDOFF_TASK=timing \
        HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_OUT="$out" \
        openroad -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl
    done
  done
done
for level in $levels; do
  start_session "readback_${level}_abstract" env HANDOFF_LEVEL="$level" HANDOFF_TASK=abstract HANDOFF_OUT="$out" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl
  start_session "readback_${level}_gds" "$PYTHON_EXE" scripts/handoff_gds.py --gds "$out/$level/$level.gds" \
    --lef "$out/$level/$level.lef" --top "$level"
done
wait

# Check every session, that each file was read and each SDC timed
for session in "${sessions[@]}"; do
  case $session in
    *_gds) check_session "$session" '^handoff_gds: checked ' ;;
    *) check_session "$session" '^readback: done in' ;;
  esac
done
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      grep -q "^readback: timing $level $mode $corner: setup " "$log_dir/readback_${level}_${mode}_$corner.log" 2>/dev/null || \
        problems+=("readback_${level}_${mode}_$corner: no timing of ${level}_${mode}_$corner.sdc")
    done
  done
done
read_files=$(cat "$log_dir"/readback_*.log 2>/dev/null | sed -n -E 's/^(readback|handoff_gds): read (\S+)$/\2/p' | sort -u)
for level in $levels; do
  for file in $(level_files "$level"); do
    grep -q -x -F "$out/$level/$file" <<< "$read_files" || problems+=("$out/$level/$file was not read back")
  done
done

# Write the summary
summary=$out/readback.txt
{
  echo "Read-back of the hand-off in $out, levels $levels"
  echo
  printf '%-30s %6s %6s\n' session status time
  for session in "${sessions[@]}"; do
    if [[ -s $log_dir/$session.status ]]; then
      read -r status seconds < "$log_dir/$session.status"
    else
      status=- seconds=-
    fi
    printf '%-30s %6s %5ss\n' "$session" "$status" "$seconds"
  done
  echo
  echo "Timing as read back (reported, not judged here)"
  for session in "${sessions[@]}"; do
    grep -h '^readback: timing ' "$log_dir/$session.log" 2>/dev/null | sed 's/^readback: timing /  /' || true
  done
  echo
  echo "Register clock pins as read back"
  for session in "${sessions[@]}"; do
    grep -h '^readback: clock ' "$log_dir/$session.log" 2>/dev/null | sed 's/^readback: clock /  /' || true
  done
  echo
  echo "Abstracts and layouts"
  grep -h -E '^readback: (macro|cell) |^handoff_gds: .* extends over' "$log_dir"/readback_*.log 2>/dev/null | \
    sed -E 's/^(readback|handoff_gds): /  /' || true
  echo
  echo "Wall time $((SECONDS - readback_start)) s; logs in $log_dir"
  if ((${#problems[@]})); then
    echo "FAIL handoff read-back"
    printf '  %s\n' "${problems[@]}"
  else
    echo "PASS handoff read-back"
  fi
} > "$summary"
cat "$summary"

if ((${#problems[@]})); then
  fail "read-back failed, see $summary"
fi
echo "PASS handoff"
