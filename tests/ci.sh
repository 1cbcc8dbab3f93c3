#!/usr/bin/env bash
# Continuous-integration checks, in order; each step is counted and the run fails if any step fails.
set -u
cd "$(dirname "$0")/.."

# Each level's flow builds in a folder of CI's own, so that a CI run leaves the
# final layouts in build/flow* alone: build/ci/flow for raa_enc, and that name
# with the level's suffix (_fast, _lanes4) for the others. CI_FLOW_DIR, if set,
# names raa_enc's folder instead. BUILD_DIR is not
# read, since "make ci" exports the flow's own. Each make is given its level and
# folder, and takes the level's own constraints.
ci_flow=${CI_FLOW_DIR:-build/ci/flow}
unset BUILD_DIR LEVEL SDC VIEW_SDC

# The whole run has 20 minutes; a step that would end later is stopped and fails.
CI_BUDGET_S=${CI_BUDGET_S:-1200}
ci_start=$(date +%s)

passed=0
failed=0
missed=()
mkdir -p build/ci
rm -f build/ci/group_*

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local left=$((CI_BUDGET_S - ($(date +%s) - ci_start)))
  local status=124
  if [ "$left" -gt 0 ]; then
    timeout -k 30 "$left" "$@" > "build/ci/$name.log" 2>&1
    status=$?
  else
    : > "build/ci/$name.log"
  fi
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "stopped: the run's $CI_BUDGET_S s were over" >> "build/ci/$name.log"
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Groups run side by side, each in order: the benches and sign-off's function
# checks, the mutant proof, and the flow of each level.
group_function() {
  # reference model
  step model python3 -m unittest discover -s tests/model -v

  # RTL against the model at the other lane counts (the sign-off bench runs only the default)
  step lanes4 bash tb/run_bench.sh 4
  step lanes6 bash tb/run_bench.sh 6

  # sign-off: lock, design, bench; the levels share the RTL and its bench
  step signoff_function signoff run signoff/raa_enc.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function
}

# the four-lane level's bench copy, vectors and sign-off function checks
source tests/ci_lanes4.sh

group_proofs() {
  # the draw's surviving mutant, proved invisible at its unit's ports
  step mutant_proof make mutant-proof

  # the four-lane draw's survivors: one proved invisible, the other caught
  # by the APB reset testbench, which must fail on it
  step mutant_proof_lanes4 make mutant-proof-lanes4 MUTANTS_LANES4_OUT=build/ci/mutants_lanes4
  step apb_reset bash tb/run_apb_reset.sh
  step apb_reset_mutant bash tb/run_apb_reset.sh --mutant

  # the APB reset ending at the second and at the third pclk edge, at eight
  # lanes too, and the three-edge case against the two-edge wait states
  step apb_reset_lanes8 bash tb/run_apb_reset.sh 8
  step apb_reset_stale bash tb/run_apb_reset.sh --stale-expect

  # the clock-gated assembler against release 1.7's, and the proof failing on
  # a shift register gated by the wrong enable
  step in_asm_proof make in-asm-proof IN_ASM_PROOF_OUT=build/ci/in_asm_gating
  step in_asm_proof_fault make in-asm-proof-fault IN_ASM_PROOF_OUT=build/ci/in_asm_gating
}

# $1 level: its steps and logs take the level's suffix (none for raa_enc)
group_flow() {
  local level=$1
  local suffix=${level#raa_enc}
  local flow=$ci_flow$suffix
  local level_make=(make LEVEL="$level" BUILD_DIR="$flow")

  # flow through global placement, with its gates
  step "flow$suffix" "${level_make[@]}" ci-place

  # equivalence of the placed netlist with the RTL; the netlist is written anew,
  # since an older folder's may be newer than this one's database
  rm -f "build/ci/equiv$suffix/in/raa_enc.v"
  step "equivalence$suffix" "${level_make[@]}" equivalence EQUIV_DIR="build/ci/equiv$suffix"

  # constraints and taps on the placed layout
  step "signoff_early$suffix" signoff run "signoff/$level.toml" --early "$flow/4_1_global_place.def" \
    --out "build/ci/signoff_early$suffix"

  # floorplan and scan targets on the placed layout
  step "floorplan$suffix" "${level_make[@]}" check-floorplan CHECK_LOG_DIR="build/ci/checks$suffix"

  # spare cells as the spares stage left them, still on the clock ports
  step "spares$suffix" "${level_make[@]}" check-spares SPARES_LAYOUT="$flow/4_1_spares.def" CHECK_LOG_DIR="build/ci/checks$suffix"
}

# Each group counts its own steps in a file of its own.
run_group() {
  local name=$1
  shift
  passed=0
  failed=0
  missed=()
  "$@" > "build/ci/group_$name.out" 2>&1
  echo "$passed $failed ${missed[*]:-}" > "build/ci/group_$name.count"
}

groups=(function function_lanes4 proofs flow flow_fast flow_lanes4)
run_group function group_function &
run_group function_lanes4 group_function_lanes4 &
run_group proofs group_proofs &
run_group flow group_flow raa_enc &
run_group flow_fast group_flow raa_enc_fast &
run_group flow_lanes4 group_flow raa_enc_lanes4 &
wait

passed=0
failed=0
missed=()
for name in "${groups[@]}"; do
  cat "build/ci/group_$name.out"
  if [ ! -f "build/ci/group_$name.count" ]; then
    failed=$((failed + 1))
    missed+=("group_$name")
    continue
  fi
  read -r group_passed group_failed group_missed < "build/ci/group_$name.count"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  if [ -n "${group_missed:-}" ]; then
    missed+=($group_missed)
  fi
done

echo "steps failed: ${missed[*]:-none}"
echo "$passed passed, $failed failed, $(($(date +%s) - ci_start)) s of $CI_BUDGET_S s"
[ "$failed" -eq 0 ]
