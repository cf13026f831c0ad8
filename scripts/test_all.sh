#!/usr/bin/env bash
# ==============================================================================
# test_all.sh : the project's test command, step by step
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/jauja_bc/base
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A verdict of SIGNOFF PASS, OPEN or PARTIAL exits 0, FAIL and ERROR do not.
step model       python3 -m pytest -q model
step function    signoff run signoff/jauja_bc.toml --only lock,design,bench,coverage,mutants -j 4 \
                   --out build/signoff/ci_function
step place       make --no-print-directory place NUM_CORES=8
step early       signoff run signoff/jauja_bc.toml --early "$results/3_3_place_gp.odb" \
                   --out build/signoff/ci_early

echo "failed steps: ${failures[*]:-none}"
echo "test_all: $passed passed, $failed failed"
exit $((failed > 0))
