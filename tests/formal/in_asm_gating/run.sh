#!/usr/bin/env bash
# Prove the clock-gated in_asm equal at its ports to release 1.7's: run.sh OUTDIR [design|shift_enable] [LANES ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: run.sh OUTDIR [design|shift_enable] [LANES ...]" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
variant=${2:-design}
shift $(( $# < 2 ? 1 : 2 ))
lanes_list=("$@")
[ ${#lanes_list[@]} -gt 0 ] || lanes_list=(8 4)
for lanes in "${lanes_list[@]}"; do
  case $lanes in
    8|4) ;;
    *) echo "no tasks for LANES = $lanes in gating.sby" >&2; exit 2 ;;
  esac
done
if [ "$variant" != design ] && [ ! -f "$here/$variant.patch" ]; then
  echo "no patch $variant.patch in $here" >&2
  exit 2
fi

for tool in sby yosys yosys-abc yosys-smtbmc z3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool" >&2
    exit 2
  fi
done

# The reference must be release 1.7's file with only the module renamed and the first line added.
release=6ecf03d
reference=$here/in_asm_release17.sv
if [ "$(head -n 1 "$reference")" != "// Release 1.7's rtl/in_asm.sv (commit $release) with the module renamed to in_asm_release17" ]; then
  echo "first line of in_asm_release17.sv does not name release 1.7's file" >&2
  exit 1
fi
if git -C "$root" cat-file -e "$release^{commit}" 2> /dev/null; then
  if ! diff <(git -C "$root" show "$release:rtl/in_asm.sv") \
            <(tail -n +2 "$reference" | sed 's/^module in_asm_release17 #(/module in_asm #(/') > "$out/reference.diff"; then
    echo "in_asm_release17.sv differs from rtl/in_asm.sv of $release in more than the module name, see $out/reference.diff" >&2
    exit 1
  fi
  echo "in_asm_release17.sv is rtl/in_asm.sv of $release with the module renamed"
else
  echo "comparison of in_asm_release17.sv with release 1.7 skipped: commit $release is not in this checkout's history"
fi

# sources, with the patched copy of in_asm for a fault
cp "$root/rtl/clk_gate.sv" "$root/rtl/in_asm.sv" "$here/icg_model.sv" "$reference" "$here/miter.sv" "$here/gating.sby" "$out/"
if [ "$variant" != design ]; then
  rm -f "$out/in_asm.sv"
  patch --quiet --force -o "$out/in_asm.sv" "$root/rtl/in_asm.sv" "$here/$variant.patch"
  if cmp -s "$out/in_asm.sv" "$root/rtl/in_asm.sv"; then
    echo "patch $variant.patch changed nothing" >&2
    exit 1
  fi
fi

echo "variant $variant, LANES ${lanes_list[*]}"

# Per lane count, the design gets the proof with its lemmas and then the cover. A fault gets a
# bounded search from a core reset first, which names the port that tells it apart.
kinds=(prove cover)
[ "$variant" = design ] || kinds=(search prove)
cd "$out"
failed=0
for lanes in "${lanes_list[@]}"; do
  for kind in "${kinds[@]}"; do
    task=$kind$lanes
    start=$SECONDS
    status=0
    sby -f -j 1 gating.sby "$task" > "sby_$task.log" 2>&1 || status=$?
    log="gating_$task/logfile.txt"
    result=$(cat "gating_$task/status" 2> /dev/null || echo "NONE")
    echo "task $task: ${result%% *}, sby exit code $status, $((SECONDS - start)) s, log $out/$log"
    grep -E 'summary: (engine|successful| +failed)|DONE' "$log" 2> /dev/null | sed 's/^/  /' || true
    if [ "$status" -ne 0 ] || [ "${result%% *}" != PASS ]; then
      failed=1
      for trace in "gating_$task"/engine_*/trace*.vcd; do
        if [ -f "$trace" ]; then
          echo "counterexample: $out/$trace"
        fi
      done
      break 2
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "PASS: in_asm ($variant) equals release 1.7's at every port (write data where written), LANES ${lanes_list[*]} (unbounded proof)"
  exit 0
fi
echo "FAIL: in_asm ($variant) not proved equal to release 1.7's"
exit 1
