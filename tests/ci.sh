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

# reference model
step model python3 -m unittest discover -s tests/model -v

# RTL against the model at the other lane counts (the sign-off bench runs only the default)
step lanes4 bash tb/run_bench.sh 4
step lanes6 bash tb/run_bench.sh 6

# sign-off: lock, design, bench
step signoff_function signoff_only lock,design,bench,coverage,mutants function

# the draw's surviving mutant, proved invisible at its unit's ports
step mutant_proof make mutant-proof

# flow through global placement, with its gates
step flow make ci-place

# equivalence of the placed netlist with the RTL
step equivalence make equivalence

# constraints and taps on the placed layout
step signoff_early signoff run signoff/raa_enc.toml --early "$BUILD_DIR/4_1_global_place.def" --out build/ci/signoff_early

# floorplan and scan targets on the placed layout
step floorplan make check-floorplan

echo "steps failed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
