#!/usr/bin/env bash
# Build the APB reset testbench with Verilator and run it, on raa_enc_lanes4 (4) or raa_enc (8).
# Usage: tb/run_apb_reset.sh [4|8] [--mutant | --stale-expect]
#   --mutant        on the synchroniser survivor, must fail
#   --stale-expect  three-edge reset checked against the two-edge wait states, must fail
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: tb/run_apb_reset.sh [4|8] [--mutant | --stale-expect]"
lanes=4
mode=design
for arg in "$@"; do
  case $arg in
    4|8) lanes=$arg ;;
    --mutant) mode=mutant ;;
    --stale-expect) mode=stale ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

out=${APB_RESET_OUT:-build/tb/apb_reset}
[ "$lanes" = 4 ] || out=$out/lanes$lanes
mkdir -p "$out"

# The four-lane wrapper is compiled at 8 lanes too, because Verilator resolves the
# testbench's paths into it even where the generate branch that holds them is not taken.
files=rtl/raa_enc_lanes4.f
[ -f "$files" ] || { echo "missing $files" >&2; exit 1; }

# The clock gate wrapper names the L flavour; the kit's Verilog has the R flavour only.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit" ] || { echo "missing $kit" >&2; exit 1; }
cat > "$out/icg_cell.v" <<'VERILOG'
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx2_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

# The mutant copy swaps u_apb_rst_sync for a synchroniser whose second flop is stuck at 1.
dir=$out/design
if [ "$mode" = mutant ]; then
  dir=$out/mutant
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  patch --quiet -p1 -d "$dir" < tests/formal/apb_mutant_lanes4/apb_rst_sync.patch || { echo "mutant patch does not apply" >&2; exit 1; }
  sed "s|^rtl/|$dir/rtl/|" "$files" > "$dir/files.f"
  files=$dir/files.f
fi
mkdir -p "$dir"

start=$SECONDS
verilator --binary --timing -j 4 --top-module apb_reset_tb -GLANES="$lanes" +define+BANK_AGE_CHECK +incdir+tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -Mdir "$dir/obj" -o apb_reset_tb \
  -f "$files" sim/models/fakeram7_*.sv "$kit" "$out/icg_cell.v" tb/apb_reset_tb.sv \
  > "$dir/build.log" 2>&1 || { tail -n 40 "$dir/build.log"; exit 1; }
echo "built in $((SECONDS - start)) s"

log=$dir/run.log
plusargs=()
if [ "$mode" = stale ]; then
  log=$dir/stale_expect.log
  plusargs=(+stale_expect)
fi
timeout 300 "$dir/obj/apb_reset_tb" "${plusargs[@]}" > "$log" 2>&1
grep -v '^- ' "$log" | grep -E '^(DROPPED|WAITS|TEST)' | sed 's/^/  /'
last=$(grep -v '^- ' "$log" | tail -n 1)
passed=0
if [ "$last" = "TEST PASS" ] && ! grep -q "TEST FAIL" "$log"; then
  passed=1
fi

case $mode in
  design)
    [ "$passed" = 1 ] && echo "pass  apb_reset_tb on the design at LANES = $lanes" && exit 0
    echo "FAIL  apb_reset_tb on the design at LANES = $lanes (log $log)"
    exit 1 ;;
  mutant)
    if [ "$passed" = 0 ] && grep -q "TEST FAIL" "$log"; then
      echo "caught  apb_reset_tb fails on the mutant copy, as it must"
      exit 0
    fi
    echo "MISSED  apb_reset_tb passes on the mutant copy (log $log)"
    exit 1 ;;
  stale)
    # Only a wait-state failure in the three-edge case counts as caught.
    if [ "$passed" = 0 ] && grep -q "^TEST FAIL three-edge reset.* wait states, expected" "$log"; then
      echo "caught  the three-edge case fails against the two-edge wait states, as it must"
      exit 0
    fi
    echo "MISSED  the three-edge case did not fail on its wait states with the two-edge expectation (log $log)"
    exit 1 ;;
esac
