#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every entry, then the stack testbench
# and the core reset gate testbench.
# Usage: tb/run_bench.sh [LANES] [--faults]
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=8
faults=0
for arg in "$@"; do
  case $arg in
    --faults) faults=1 ;;
    [4-8]) lanes=$arg ;;
    *) echo "usage: tb/run_bench.sh [LANES] [--faults]" >&2; exit 2 ;;
  esac
done

# the signoff bench entries, in order
runs=(
  "+test=workload +seed=1"
  "+test=vectors +seed=2"
  "+test=gaps +seed=3"
  "+test=gaps +seed=4"
  "+test=protocol +seed=5"
  "+test=apb +seed=6"
  "+test=core_reset +seed=7"
  "+test=apb_reset +seed=8"
  "+test=reset_sweep_write +seed=9"
  "+test=reset_sweep_read +seed=10"
  "+test=err_info +seed=11"
  "+test=err_info_sweep +seed=12"
)

out=build/tb/lanes$lanes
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

# Vectors for another lane count are written from the reference model into the build folder.
cases=tests/cases
if [ "$lanes" != 8 ]; then
  cases=$out/cases
  python3 model/write_cases.py --lanes "$lanes" --out "$cases" > /dev/null || exit 1
fi

# At another lane count the bench passes LANES on to the design, in a copy.
bench=tb/raa_enc_tb.sv
if [ "$lanes" != 8 ]; then
  bench=$out/raa_enc_tb.sv
  sed 's/^  raa_enc dut (/  raa_enc #(.LANES(LANES)) dut (/' tb/raa_enc_tb.sv > "$bench"
  grep -q 'raa_enc #(.LANES(LANES)) dut' "$bench" || { echo "cannot pass LANES to the design" >&2; exit 1; }
fi

# build DIR FILELIST [TOP BENCH]
# The top-level bench and the gate testbench also get the check of the clock gate enables at a
# core reset.
build() {
  local top=${3:-raa_enc_tb} file=${4:-$bench} extra=tb/gate_reset_check.sv
  [ "$top" = apb_stack_tb ] && extra=
  verilator --binary --timing -j 4 --top-module "$top" -GLANES="$lanes" +define+BANK_AGE_CHECK +incdir+tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    -Mdir "$1/obj" -o "$top" \
    -f "$2" sim/models/fakeram7_*.sv "$kit" "$out/icg_cell.v" $extra "$file" \
    > "$1/build.log" 2>&1
}

# Four copies chained on one APB bus. The stack testbench passes LANES on itself.
# run_stack DIR QUIET: returns 1 if it fails
run_stack() {
  local dir=$1 quiet=$2 log t0 t1 ms last
  log="$dir/stack.log"
  t0=$(date +%s%N)
  timeout 300 "$dir/obj/apb_stack_tb" +seed=1 +period_ns=1 > "$log" 2>&1
  t1=$(date +%s%N)
  ms=$(( (t1 - t0) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    [ "$quiet" = 1 ] || printf "pass  %-34s %6d ms\n" "apb_stack_tb" "$ms"
    return 0
  fi
  [ "$quiet" = 1 ] || printf "FAIL  %-34s %6d ms\n" "apb_stack_tb" "$ms"
  [ "$quiet" = 1 ] || grep -m 1 "BENCH FAIL" "$log" | sed 's/^/      /'
  return 1
}

# Core resets at each phase of word assembly and in both stages. It passes with GATES PASS and
# every enable's source seen high at some edge at which the core reset acts.
# run_gates DIR QUIET: returns 1 if it fails
run_gates() {
  local dir=$1 quiet=$2 log t0 t1 ms reason=
  log="$dir/gates.log"
  t0=$(date +%s%N)
  timeout 300 "$dir/obj/core_reset_gates_tb" > "$log" 2>&1
  t1=$(date +%s%N)
  ms=$(( (t1 - t0) / 1000000 ))
  if ! grep -q "^GATES PASS$" "$log" || grep -q "GATES FAIL\|GATE FAIL" "$log"; then
    reason=$(grep -m 1 "GATES FAIL\|GATE FAIL" "$log")
    [ -n "$reason" ] || reason="no GATES PASS"
  elif [ "$(grep -c '^GATE COVER ' "$log")" != 7 ]; then
    reason="$(grep -c '^GATE COVER ' "$log") GATE COVER lines, 7 expected"
  elif grep -q '^GATE COVER .* 0$' "$log"; then
    reason="not covered: $(grep '^GATE COVER .* 0$' "$log" | awk '{print $4}' | paste -sd ' ')"
  fi
  if [ -z "$reason" ]; then
    [ "$quiet" = 1 ] || printf "pass  %-34s %6d ms\n" "core_reset_gates_tb" "$ms"
    [ "$quiet" = 1 ] || grep "^GATE COVER " "$log" | sed 's/^/      /'
    return 0
  fi
  [ "$quiet" = 1 ] || printf "FAIL  %-34s %6d ms\n" "core_reset_gates_tb" "$ms"
  [ "$quiet" = 1 ] || echo "      $reason"
  return 1
}

# run_all DIR QUIET: runs every entry, prints one line each unless QUIET, returns the failure count
run_all() {
  local dir=$1 quiet=$2 failed=0 total_ms=0
  for args in "${runs[@]}"; do
    local name log t0 t1 ms last
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    log="$dir/${name//[=,]/_}.log"
    t0=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 300 "$dir/obj/raa_enc_tb" $args +cases="$cases" +period_ns=1 > "$log" 2>&1
    t1=$(date +%s%N)
    ms=$(( (t1 - t0) / 1000000 ))
    total_ms=$((total_ms + ms))
    # The simulator's own report lines start with "- ". The bound gate check prints its
    # coverage after the bench ends.
    last=$(grep -v '^- \|^GATE COVER ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      [ "$quiet" = 1 ] || printf "pass  %-34s %6d ms\n" "$name" "$ms"
    else
      failed=$((failed + 1))
      [ "$quiet" = 1 ] || printf "FAIL  %-34s %6d ms\n" "$name" "$ms"
      [ "$quiet" = 1 ] || grep -m 1 "BENCH FAIL\|GATE FAIL" "$log" | sed 's/^/      /'
    fi
    [ "$quiet" = 1 ] || grep "^FIGURE" "$log" | sed 's/^/      /'
  done
  [ "$quiet" = 1 ] || echo "run time $((total_ms / 1000)).$(( (total_ms % 1000) / 100 )) s for ${#runs[@]} runs"
  return "$failed"
}

if [ "$faults" = 0 ]; then
  start=$SECONDS
  build "$out" rtl/files.f || { tail -n 40 "$out/build.log"; exit 1; }
  echo "built in $((SECONDS - start)) s"
  run_all "$out" 0
  failed=$?
  echo "$(( ${#runs[@]} - failed )) passed, $failed failed"

  mkdir -p "$out/stack"
  build "$out/stack" rtl/files.f apb_stack_tb tb/apb_stack_tb.sv || { tail -n 40 "$out/stack/build.log"; exit 1; }
  run_stack "$out/stack" 0
  stack_failed=$?

  mkdir -p "$out/gates"
  build "$out/gates" rtl/files.f core_reset_gates_tb tb/core_reset_gates_tb.sv || { tail -n 40 "$out/gates/build.log"; exit 1; }
  run_gates "$out/gates" 0
  gates_failed=$?
  [ "$failed" = 0 ] && [ "$stack_failed" = 0 ] && [ "$gates_failed" = 0 ]
  exit
fi

# Fault injection: each fault goes into its own copy of the RTL, and at least one
# run or testbench must fail on it. A fault whose line is no longer in the RTL counts as missed.
fault_list=(
  "adder_no_reduction|rtl/gf_add.sv|s/assign sum = corrected\[64\] ? corrected\[63:0\] : plain;/assign sum = plain;/"
  "commit_at_beat_254|rtl/in_asm.sv|s/(beat == 8'd255);/(beat == 8'd254);/"
  "stray_beat_no_error|rtl/in_asm.sv|s/| ((mode == OUTSIDE) & group_beat);/;/"
  "index_write_while_busy|rtl/apb_regs.sv|s/assign idx_go = exec && cmd_index_q && status_idle;/assign idx_go = exec \&\& cmd_index_q;/"
  "input_register_not_reset|rtl/in_asm.sv|s/valid_q <= 1'b0;/valid_q <= in_valid;/; s/start_q <= 1'b0;/start_q <= in_start;/"
  "unmapped_okay|rtl/apb_regs.sv|s/pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config) || /pslverr_own <= /"
  "err_info_every_error|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q || proto_err_clear)) begin/end else if (evt_proto_err_q) begin/"
  "clear_wins_proto_err|rtl/apb_regs.sv|s/end else if (evt_proto_err_q) begin/end else if (evt_proto_err_q \&\& !proto_err_clear) begin/"
  "clear_wins_err_info|rtl/apb_regs.sv|s/(evt_proto_err_q && (!proto_err_q || proto_err_clear))/(evt_proto_err_q \&\& !proto_err_q)/"
  "clear_wins_both|rtl/apb_regs.sv|s/end else if (evt_proto_err_q) begin/end else if (evt_proto_err_q \&\& !proto_err_clear) begin/; s/(evt_proto_err_q && (!proto_err_q || proto_err_clear))/(evt_proto_err_q \&\& !proto_err_q \&\& !proto_err_clear)/"
  "kind_3_not_captured|rtl/in_asm.sv|s/assign err_kind = ~in_group ? 2'd3 :/assign err_kind = ~in_group ? 2'd0 :/"
  "apb_reset_clears_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (apb_rst_core) begin err_info_q <= '0; end else if (evt_proto_err_q \&\& (!proto_err_q/"
  "write_loads_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (reg_write \&\& cmd_sel_q[SelErrInfo]) begin err_info_q <= cmd_wdata_q[9:0]; end else if (evt_proto_err_q \&\& (!proto_err_q/"
  "read_sees_new_err_info|rtl/apb_regs.sv|s/& {22'd0, err_info_q});/\& {22'd0, (evt_proto_err_q \&\& !proto_err_q) ? {evt_err_kind_q, evt_err_beat_q} : err_info_q});/"
  "read_only_write_okay|rtl/apb_regs.sv|s/ || (pwrite && (sel_apb_status || sel_config));/;/; s/Revision = 4'h2;/Revision = 4'h1;/"
  "read_only_write_okay_in_access_phase|rtl/apb_regs.sv|s/(pwrite && (sel_apb_status || sel_config))/(pwrite \&\& !penable \&\& (sel_apb_status || sel_config))/"
  "pslverr_from_own_only|rtl/raa_enc.sv|s/assign apb_pslverr_o = apb_pslverr_i | pslverr_own;/assign apb_pslverr_o = pslverr_own;/"
  "output_gate_open_at_core_reset|rtl/seq_ctrl.sv|s/assign out_en = s2_valid\[4\] \& ~core_rst;/assign out_en = s2_valid[4];/"
  "read1_gate_open_at_core_reset|rtl/seq_ctrl.sv|s/assign read1_en = s1_valid\[3\] \& ~core_rst;/assign read1_en = s1_valid[3];/"
  "write_gate_open_at_core_reset|rtl/in_asm.sv|s/assign write_en = word_valid_q \& ~core_rst;/assign write_en = word_valid_q;/"
)
missed=0
for entry in "${fault_list[@]}"; do
  IFS='|' read -r name file expr <<< "$entry"
  dir=$out/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "$expr" "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "MISSED  $name: the line to change is not in $file"
    missed=$((missed + 1))
    continue
  fi
  sed "s|^rtl/|$dir/rtl/|" rtl/files.f > "$dir/files.f"
  build "$dir" "$dir/files.f" || { echo "MISSED  $name: build failed"; missed=$((missed + 1)); continue; }
  run_all "$dir" 1
  caught=$?
  mkdir -p "$dir/stack"
  build "$dir/stack" "$dir/files.f" apb_stack_tb tb/apb_stack_tb.sv || { echo "MISSED  $name: stack build failed"; missed=$((missed + 1)); continue; }
  stack=passes
  run_stack "$dir/stack" 1 || stack=fails
  mkdir -p "$dir/gates"
  build "$dir/gates" "$dir/files.f" core_reset_gates_tb tb/core_reset_gates_tb.sv || { echo "MISSED  $name: gate testbench build failed"; missed=$((missed + 1)); continue; }
  gates=passes
  run_gates "$dir/gates" 1 || gates=fails
  if [ "$caught" -gt 0 ] || [ "$stack" = fails ] || [ "$gates" = fails ]; then
    echo "caught  $name: $caught of ${#runs[@]} runs fail, stack testbench $stack, gate testbench $gates"
  else
    echo "MISSED  $name: every run passes"
    missed=$((missed + 1))
  fi
done
echo "$(( ${#fault_list[@]} - missed )) faults caught, $missed missed"
[ "$missed" = 0 ]
