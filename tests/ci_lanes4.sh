# shellcheck shell=bash
# CI group of the four-lane level, sourced by tests/ci.sh for its step function

group_function_lanes4() {
  # committed bench copy and vectors, and the check failing on a changed copy
  step bench_copy make check-bench-copy
  step bench_copy_fault make check-bench-copy-fault

  # sign-off: lock, design, bench, coverage and mutants of the four-lane level
  step signoff_function_lanes4 signoff run signoff/raa_enc_lanes4.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function_lanes4
}
