#!/bin/bash
set -uo pipefail

export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step model-test python3 -m pytest -q model
step function signoff run signoff/nusakan_xip.toml --only lock,design,bench,coverage,mutants -j 6
step reset-x scripts/check_reset_x.sh
step bench-digits make bench-digits

# REVISION AB
# ab's design file names the patched copy of the RTL, which make ab-rtl writes.
step ab-rtl make ab-rtl
step ab-bench signoff run signoff/nusakan_xip_ab.toml --only lock,design,bench -j 6
step ab-reset-x make reset-x RESET_X_DESIGN=design_ab.json RESET_X_CHECK=build/reset_x_ab

# PLACEMENT
step place make place
step early signoff run signoff/nusakan_xip.toml --early build/nusakan_xip/place.odb
step floorplan-check make check-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
