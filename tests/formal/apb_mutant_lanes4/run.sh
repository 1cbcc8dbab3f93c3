#!/usr/bin/env bash
# Prove an apb_regs mutant of the four-lane draw equal to the design at the unit's ports: run.sh OUTDIR [PATCH]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run.sh OUTDIR [ack_reset|apb_rst_sync|visible]" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
variant=${2:-ack_reset}
if [ ! -f "$here/$variant.patch" ]; then
  echo "no patch $variant.patch in $here" >&2
  exit 2
fi

# clk edges per pclk period, pclk edges per reset, rule for every reset or power-up only
clock_edges=${CLOCK_EDGES:-2}
reset_edges=${RESET_EDGES:-4}
every_reset=${EVERY_RESET:-1}

for tool in sby yosys yosys-abc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool" >&2
    exit 2
  fi
done

# sources and the mutant copy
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

# A mutant that swaps the APB reset's synchroniser for another module has no twin
# of the design's second flop there, so that flop powers up free.
same_flops=1
if ! grep -q '^  sync2 u_apb_rst_sync (' "$out/apb_regs_mutant.sv"; then
  same_flops=0
fi

cat > "$out/params.f" <<EOF
-G ClockEdges=$clock_edges
-G ResetEdges=$reset_edges
-G EveryReset=$every_reset
-G SameFlops=$same_flops
EOF

# Depth of the two bounded tasks. A pclk period takes more steps at a larger ratio, so
# their traces get longer with CLOCK_EDGES.
depth=${DEPTH:-40}
sed -i "s/^\(search\|reach\): depth .*/\1: depth $depth/" "$out/mutant.sby"

echo "variant $variant, clk edges per pclk period $clock_edges, reset edges $reset_edges, every reset $every_reset, depth $depth"

# Reach must end with a trace, because the copies do differ inside the compared
# window, and every other task with PASS. The first task that does not ends the run.
cd "$out"
failed=0
for task in search reach lemmas common outputs; do
  start=$SECONDS
  status=0
  sby -f -j 1 mutant.sby "$task" > "sby_$task.log" 2>&1 || status=$?
  log="mutant_$task/logfile.txt"
  result=$(cat "mutant_$task/status" 2>/dev/null || echo "NONE")
  result=${result%% *}
  echo "task $task: $result, sby exit code $status, $((SECONDS - start)) s, log $out/$log"
  grep -E 'summary:|DONE' "$log" 2>/dev/null | sed 's/^/  /' || true

  if [ "$task" = reach ]; then
    trace=mutant_reach/engine_0/trace.vcd
    if [ "$result" != FAIL ] || [ ! -f "$trace" ]; then
      echo "no trace in which the two copies differ during comparison, so a pass would be empty" >&2
      failed=1
      break
    fi
    echo "  the copies differ in $out/$trace"
    continue
  fi

  if [ "$status" -ne 0 ] || [ "$result" != PASS ]; then
    failed=1
    for trace in "mutant_$task"/engine_*/trace*.vcd; do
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
