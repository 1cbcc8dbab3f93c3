#!/usr/bin/env bash
# Build the APB reset testbench on raa_enc_lanes4 with Verilator and run it.
# Usage: tb/run_apb_reset.sh [--mutant]   (--mutant: on the synchroniser survivor, must fail)
set -uo pipefail
cd "$(dirname "$0")/.."

mutant=0
for arg in "$@"; do
  case $arg in
    --mutant) mutant=1 ;;
    *) echo "usage: tb/run_apb_reset.sh [--mutant]" >&2; exit 2 ;;
  esac
done

out=${APB_RESET_OUT:-build/tb/apb_reset}
mkdir -p "$out"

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
files=rtl/raa_enc_lanes4.f
if [ "$mutant" = 1 ]; then
  dir=$out/mutant
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  patch --quiet -p1 -d "$dir" < tests/formal/apb_mutant_lanes4/apb_rst_sync.patch || { echo "mutant patch does not apply" >&2; exit 1; }
  sed "s|^rtl/|$dir/rtl/|" rtl/raa_enc_lanes4.f > "$dir/files.f"
  files=$dir/files.f
fi
mkdir -p "$dir"

start=$SECONDS
verilator --binary --timing -j 4 --top-module apb_reset_tb +define+BANK_AGE_CHECK \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -Mdir "$dir/obj" -o apb_reset_tb \
  -f "$files" sim/models/fakeram7_*.sv "$kit" "$out/icg_cell.v" tb/apb_reset_tb.sv \
  > "$dir/build.log" 2>&1 || { tail -n 40 "$dir/build.log"; exit 1; }
echo "built in $((SECONDS - start)) s"

log=$dir/run.log
timeout 300 "$dir/obj/apb_reset_tb" > "$log" 2>&1
grep -v '^- ' "$log" | grep -E '^(DROPPED|TEST)' | sed 's/^/  /'
last=$(grep -v '^- ' "$log" | tail -n 1)
passed=0
if [ "$last" = "TEST PASS" ] && ! grep -q "TEST FAIL" "$log"; then
  passed=1
fi

if [ "$mutant" = 0 ]; then
  [ "$passed" = 1 ] && echo "pass  apb_reset_tb on the design" && exit 0
  echo "FAIL  apb_reset_tb on the design (log $log)"
  exit 1
fi
if [ "$passed" = 0 ] && grep -q "TEST FAIL" "$log"; then
  echo "caught  apb_reset_tb fails on the mutant copy, as it must"
  exit 0
fi
echo "MISSED  apb_reset_tb passes on the mutant copy (log $log)"
exit 1
