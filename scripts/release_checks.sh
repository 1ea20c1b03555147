#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# release_checks.sh : checks on the routed databases, before each release
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}

# ============================================================================
# Steps
# ============================================================================

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED after $((SECONDS - start)) s"
  fi
}

mkdir -p build

# release 1.0, placed checks, which CI now runs on the newest product
step "1.0 placement, equivalence to RTL"           make -s equiv-placed
step "1.0 placement, early checks"                 make -s early
step "1.0 placement, floorplan and scan targets"   make -s floorplan-check
step "1.0 placement, scan shift"                   make -s scan-shift

# release 1.1, restart patch
step "restart patch, coverage and mutants"        make -s eco-function
step "restart patch, ECO layout and early checks" make -s eco-early

# release 1.2, SRAM clock gating
step "gating patch, coverage and mutants"         make -s lp-function
step "gating patch, ECO layout and early checks"  make -s lp-early

# release 1.3, 90 MHz grade
step "90 MHz grade, coverage and mutants"         make -s f90-function
step "90 MHz grade, placement and early checks"   make -s f90-early
step "90 MHz grade, placed timing by group"       make -s f90-placed-timing

# release 1.4, spare cells
step "spare cells, base layout and early checks"  make -s sp-early
step "spare cells, reach and hand-off list"       make -s sp-reach sp-list-check
step "spare cells, floorplan and scan shift"      make -s sp-scan-checks
step "metal-only trial, stage and its checks"     make -s sp-trial-checks

# release 1.5, metal-only on the 1.4 layout
step "snapshot patch, sign-off function checks"   make -s irq-function
step "snapshot patch, IHP reference timing"       make -s irq-ihp-timing
step "metal-only change, stage and its checks"    make -s irq-checks

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
