#!/usr/bin/env bash
# Prove the surviving apb_regs mutant equal to the design at the unit's ports: run.sh OUTDIR [mutant|visible]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run.sh OUTDIR [mutant|visible]" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
variant=${2:-mutant}
if [ ! -f "$here/$variant.patch" ]; then
  echo "no patch $variant.patch in $here" >&2
  exit 2
fi

# clk edges per pclk period, pclk edges per reset, rule for every reset or power-up only
clock_edges=${CLOCK_EDGES:-2}
reset_edges=${RESET_EDGES:-4}
every_reset=${EVERY_RESET:-1}
check_power_up=${CHECK_POWER_UP:-0}

for tool in sby yosys yosys-abc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool" >&2
    exit 2
  fi
done

# sources, mutant copy and parameters
cp "$root/rtl/sync2.sv" "$root/rtl/apb_regs.sv" "$here/miter.sv" "$here/mutant.sby" "$out/"
rm -f "$out/apb_regs_mutant.sv"
patch --quiet --force -o "$out/apb_regs_mutant.sv" "$root/rtl/apb_regs.sv" "$here/$variant.patch"
sed -i 's/^module apb_regs #(/module apb_regs_mutant #(/' "$out/apb_regs_mutant.sv"
if [ "$(grep -c '^module apb_regs_mutant #(' "$out/apb_regs_mutant.sv")" -ne 1 ]; then
  echo "mutant copy not renamed" >&2
  exit 1
fi
if diff -q <(sed 's/^module apb_regs_mutant #(/module apb_regs #(/' "$out/apb_regs_mutant.sv") "$root/rtl/apb_regs.sv" > /dev/null; then
  echo "patch $variant.patch changed nothing" >&2
  exit 1
fi
cat > "$out/params.f" <<EOF
-G ClockEdges=$clock_edges
-G ResetEdges=$reset_edges
-G EveryReset=$every_reset
-G CheckPowerUp=$check_power_up
EOF

echo "variant $variant, clk edges per pclk period $clock_edges, reset edges $reset_edges, every reset $every_reset, check power-up $check_power_up"

# The outputs proof took from 1.5 to over 20 minutes on the same model from
# run to run, so that many copies of it run side by side, and the first to
# end decides: its pass is a proof and its failure a failure.
proof_copies=${PROOF_COPIES:-3}

# common state first, then a bounded search and the proof of the outputs with the common state assumed
cd "$out"
failed=0
for task in common search outputs; do
  start=$SECONDS
  status=0
  base=mutant
  if [ "$task" = outputs ] && [ "$proof_copies" -gt 1 ]; then
    pids=()
    declare -A copy_of=()
    for copy in $(seq 1 "$proof_copies"); do
      cp mutant.sby "mutant$copy.sby"
      sby -f -j 1 "mutant$copy.sby" "$task" > "sby_${task}_$copy.log" 2>&1 &
      pids+=("$!")
      copy_of[$!]=$copy
    done
    first=""
    wait -n -p first "${pids[@]}" || status=$?
    if [ -z "$first" ]; then
      echo "task $task: no copy of the proof ended" >&2
      status=1
    else
      base="mutant${copy_of[$first]}"
      echo "task $task: copy ${copy_of[$first]} of $proof_copies ended first"
    fi
    for pid in "${pids[@]}"; do
      if [ "$pid" != "$first" ]; then
        pkill -TERM -P "$pid" 2> /dev/null || true
        kill -TERM "$pid" 2> /dev/null || true
      fi
    done
    wait 2> /dev/null || true
  else
    sby -f -j 1 mutant.sby "$task" > "sby_$task.log" 2>&1 || status=$?
  fi
  log="${base}_$task/logfile.txt"
  result=$(cat "${base}_$task/status" 2>/dev/null || echo "NONE")
  echo "task $task: ${result%% *}, sby exit code $status, $((SECONDS - start)) s, log $out/$log"
  grep -E 'summary:|DONE' "$log" 2>/dev/null | sed 's/^/  /' || true
  if [ "$status" -ne 0 ] || [ "${result%% *}" != PASS ]; then
    failed=1
    for trace in "${base}_$task"/engine_*/trace*.vcd; do
      if [ -f "$trace" ]; then
        echo "counterexample: $out/$trace"
      fi
    done
    break
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "PASS: no port of apb_regs tells $variant.patch from the design (unbounded proof)"
  exit 0
fi
echo "FAIL: $variant.patch not proved invisible"
exit 1
