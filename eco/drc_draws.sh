#!/usr/bin/env bash
# Further sign-off DRC draws of a fixed layout until every window of the fix is checked
# usage: drc_draws.sh CONFIG RUNS_DIR PARALLEL JOBS FIRST_RUN "SEEDS" WINDOW_ARGS...
set -uo pipefail

config=$1
runs=$2
parallel=$3
jobs=$4
first_run=$5
read -r -a seeds <<< "$6"
shift 6
window_args=("$@")
python=${PYTHON:-python3}
mkdir -p "$runs"

# windows still unchecked by the finished draws; none when the check passes
unchecked() {
  local folders=()
  [ -f "$first_run/report.json" ] && folders+=("$first_run")
  for folder in "$runs"/seed*; do
    [ -f "$folder/report.json" ] && folders+=("$folder")
  done
  if [ ${#folders[@]} -gt 0 ] && $python checks/drc_windows.py "${window_args[@]}" --out "$runs/checked.tsv" "${folders[@]}" \
      > "$runs/windows.log" 2>&1; then
    return 0
  fi
  if [ ${#folders[@]} -eq 0 ]; then
    awk -F'\t' 'NR > 1 {print $1 "," $2}' "${window_args[1]}"
  else
    awk -F'\t' 'NR > 1 && $3 == "-" {print $1 "," $2}' "$runs/checked.tsv"
  fi
}

# Sign-off cuts all its windows before the deck runs, so a draw whose windows
# hold none still unchecked is stopped there and its folder removed. Only draws
# run to the end count.
next=0
while [ $next -lt ${#seeds[@]} ]; do
  left=$(unchecked)
  if [ -z "$left" ]; then
    echo "every window of the fix checked"
    exit 0
  fi
  batch=("${seeds[@]:$next:$parallel}")
  next=$((next + parallel))
  declare -A run=()
  kept=()
  for seed in "${batch[@]}"; do
    out=$runs/seed$seed
    [ -f "$out/report.json" ] && continue
    rm -rf "$out"
    setsid signoff run "$config" --only drc --seed "$seed" --out "$out" -j "$jobs" > "$runs/seed$seed.log" 2>&1 &
    run[$seed]=$!
  done
  for seed in "${!run[@]}"; do
    out=$runs/seed$seed
    while kill -0 "${run[$seed]}" 2> /dev/null && ! pgrep -f "$(basename "$runs")/seed$seed/drc/deck.drc" > /dev/null; do
      sleep 5
    done
    covers=$($python checks/drc_windows.py "${window_args[@]}" --out /dev/null --probe "$out" 2> /dev/null | grep -x '[0-9]*,[0-9]*')
    if [ -n "$covers" ] && grep -qxF "$left" <<< "$covers"; then
      echo "draw $seed: run to the end, it holds $(echo $covers)"
      kept+=("${run[$seed]}")
    else
      kill -- -"${run[$seed]}" 2> /dev/null
      wait "${run[$seed]}" 2> /dev/null
      rm -rf "$out" "$runs/seed$seed.log"
      echo "draw $seed: stopped, it holds no window still unchecked"
    fi
  done
  for pid in "${kept[@]}"; do
    wait "$pid"
  done
  unset run
done
[ -z "$(unchecked)" ] && echo "every window of the fix checked"
