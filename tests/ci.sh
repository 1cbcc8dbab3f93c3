#!/usr/bin/env bash
# Continuous-integration checks, in order; each step is counted and the run fails if any step fails.
set -u
cd "$(dirname "$0")/.."

# the flow's build folder; another one keeps a CI run apart from work in progress
export BUILD_DIR=${BUILD_DIR:-build/flow}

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
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

signoff_only() {
  signoff run signoff/raa_enc.toml --only "$1" --out "build/ci/signoff_$2"
}

# Three groups run side by side, each in order: the benches and sign-off's
# function checks, the mutant proof, and the flow.
group_function() {
  # reference model
  step model python3 -m unittest discover -s tests/model -v

  # RTL against the model at the other lane counts (the sign-off bench runs only the default)
  step lanes4 bash tb/run_bench.sh 4
  step lanes6 bash tb/run_bench.sh 6

  # sign-off: lock, design, bench
  step signoff_function signoff_only lock,design,bench,coverage,mutants function
}

group_proofs() {
  # the draw's surviving mutant, proved invisible at its unit's ports
  step mutant_proof make mutant-proof
}

group_flow() {
  # flow through global placement, with its gates
  step flow make ci-place

  # equivalence of the placed netlist with the RTL
  step equivalence make equivalence

  # constraints and taps on the placed layout
  step signoff_early signoff run signoff/raa_enc.toml --early "$BUILD_DIR/4_1_global_place.def" --out build/ci/signoff_early

  # floorplan and scan targets on the placed layout
  step floorplan make check-floorplan
}

# Each group counts its own steps in a file of its own.
run_group() {
  local name=$1
  passed=0
  failed=0
  missed=()
  "group_$name" > "build/ci/group_$name.out" 2>&1
  echo "$passed $failed ${missed[*]:-}" > "build/ci/group_$name.count"
}

run_group function &
run_group proofs &
run_group flow &
wait

passed=0
failed=0
missed=()
for name in function proofs flow; do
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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
