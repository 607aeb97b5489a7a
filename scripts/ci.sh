#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD_DIR:-$PWD/build/dfu}
passed=0
failed=0
failures=""

# Run one named check and count it
check() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 25 "build/ci/$name.log"
    echo "== $name: FAIL in $(( $(date +%s) - start )) s, log build/ci/$name.log"
  fi
}

# Pass when the command fails and prints the expected text
expect_failure() {
  local text=$1
  shift
  if "$@" > build/ci/expect_failure.log 2>&1; then
    echo "the check passed a bad input"
    return 1
  fi
  grep -q -- "$text" build/ci/expect_failure.log && echo "failed as expected: $text"
}

mkdir -p build/ci

# Reference model
check model_self_test python3 model/test_model.py
check model_fault expect_failure "failed" python3 model/test_model.py --self-check-fault

# Simulations on the RTL
check mul_digits scripts/sim_mul_digits.sh
check reset_x scripts/reset_x_sim.sh

# Flow through global placement and scan stitching
check ci_place make ci-place THREADS=$threads BUILD_DIR=$build
check signoff_early signoff run signoff/dfu.toml --early $build/4_stitch.odb --out build/signoff-early

# Legalize, since global placement leaves cells inside the macro halos
check place make place THREADS=$threads BUILD_DIR=$build
check floorplan env CHECK_DATABASE=$build/4_place.odb openroad -threads $threads -no_init -no_splash -exit scripts/check_floorplan.tcl
check floorplan_faults make check-floorplan-faults THREADS=$threads BUILD_DIR=$build FAULT_BASE=4_place.odb 

# Testbench, coverage, mutants, and the goals with the die area of the legalized database, which the
# configuration reads from build/dfu
if [ "$(realpath -m "$build")" != "$(realpath -m build/dfu)" ]; then
  echo "== signoff_function: the configuration reads build/dfu, not $build"
  failed=$((failed + 1))
  failures="$failures signoff_function"
else
  check signoff_function signoff run signoff/dfu.toml -D database=4_place.odb \
    --only lock,design,bench,coverage,mutants,placement,goals --out build/signoff-ci
fi

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
