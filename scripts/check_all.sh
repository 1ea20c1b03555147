#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_all.sh : every check that CI runs, with a pass and fail count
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

step "reference model tests"     python3 -m unittest discover -s model -q
step "test cases up to date"     make -s cases-check
step "unit testbenches"          make -s unit
step "sign-off function checks"  make -s function
step "flow through placement"    make -s place
step "equivalence to RTL"        make -s equiv-placed
step "sign-off early checks"     make -s early
step "floorplan and scan targets" make -s floorplan-check
step "scan shift through every chain" make -s scan-shift
step "four-state outputs after reset" make -s xcheck
step "IHP reference timing"       make -s ihp-timing
step "IHP and sky130 pixel traces" make -s trace

# release 1.1, the restart ECO on the routed release 1.0 layout
step "restart patch, sign-off function checks" make -s eco-function
step "restart patch, equivalence to RTL"   make -s eco-equiv
step "restart patch, ECO layout and early checks" make -s eco-early
step "restart patch, IHP reference timing" make -s eco-ihp-timing

# release 1.2, the SRAM clock gating ECO on the routed release 1.1 layout
step "gating patch, sign-off function checks" make -s lp-function
step "gating patch, unit testbench"       make -s lp-unit
step "gating patch, IHP tree unchanged"   make -s lp-ihp-tree
step "gating patch, equivalence to RTL"   make -s lp-equiv
step "gating patch, ECO layout and early checks" make -s lp-early

step "90 MHz grade, sign-off function checks" make -s f90-function
step "90 MHz grade, RTL and bench of 1.2"     make -s f90-tree
step "90 MHz grade, placement and early checks" make -s f90-early
step "90 MHz grade, placed timing by group"   make -s f90-placed-timing

step "spare cells, base layout and early checks" make -s sp-early
step "spare cells, reach and hand-off list"      make -s sp-reach sp-list-check
step "spare cells, floorplan and scan shift"     make -s sp-scan-checks
step "metal-only trial, stage and its checks"    make -s sp-trial-checks

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
