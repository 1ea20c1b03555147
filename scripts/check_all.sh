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
step "1.0 placement, the floorplan of later releases" make -s place
step "four-state outputs after reset" make -s xcheck
step "IHP reference timing"       make -s ihp-timing
step "IHP and sky130 pixel traces" make -s trace

# The RTL and benches of releases 1.1 to 1.3 are released and unchanged, so
# only their bench runs here. Their coverage and mutants, and every check on a
# routed or ECO database, run in make release-checks before each release.
released=RELEASED_FUNCTION=lock,design,bench

# release 1.1, restart patch
step "restart patch, bench on the patched tree"   make -s eco-function $released
step "restart patch, equivalence to RTL"          make -s eco-equiv
step "restart patch, IHP reference timing"        make -s eco-ihp-timing

# release 1.2, SRAM clock gating
step "gating patch, bench on the patched tree"    make -s lp-function $released
step "gating patch, unit testbench"               make -s lp-unit
step "gating patch, IHP tree unchanged"           make -s lp-ihp-tree
step "gating patch, equivalence to RTL"           make -s lp-equiv

# release 1.3, 90 MHz grade
step "90 MHz grade, bench at 11.111 ns"           make -s f90-function $released
step "90 MHz grade, RTL and bench of 1.2"         make -s f90-tree

# release 1.5, snapshot patch
step "snapshot patch, bench on the patched tree"  make -s irq-function $released
step "snapshot patch, register unit testbench"    make -s irq-unit
step "snapshot patch, equivalence to RTL"         make -s irq-equiv

# release 1.7, the newest product: its flow through placement with its
# checks, the proof of its synthesis and its IHP reference
step "fault mends, sign-off function checks"       make -s fix-function
step "fault mends, RTL and bench of 1.5 and the patches" make -s fix-tree-check
step "fault mends, register unit testbenches"      make -s fix-unit fix-unit-counters
step "fault mends, core reset as fabric data"      make -s fix-reset-uses fix-reset-uses-bad
step "fault mends, lane counts refused"            make -s fix-lanes
step "fault mends, equivalence to RTL"             make -s fix-equiv
step "fault mends, flow through placement"         make -s fix-place
step "fault mends, sign-off early checks"          make -s fix-early
step "fault mends, floorplan and scan targets"     make -s fix-floorplan-check
step "fault mends, scan shift through every chain" make -s fix-scan-shift
step "fault mends, IHP reference timing"           make -s fix-ihp-timing
echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
