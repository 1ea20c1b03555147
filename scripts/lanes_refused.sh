#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lanes_refused.sh : vdec elaborates at four unpacker lanes only
# ----------------------------------------------------------------------------
#
# Both Verilator and Yosys must refuse 2 and 3 lanes with a message naming
# UNPACK_LANES, and elaborate 4. read_slang is told to accept the listener's
# use of a signal ahead of its declaration and to leave out the unpacker's
# assertion, which it cannot build.

set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: lanes_refused.sh RTL_DIR [MODELS_DIR]" >&2
  exit 2
fi

rtl=$(cd "$1" 2>/dev/null && pwd) || { echo "lanes_refused: no folder $1" >&2; exit 2; }
models=$(cd "${2:-$rtl/../tb/models}" 2>/dev/null && pwd) \
  || { echo "lanes_refused: no model folder ${2:-$rtl/../tb/models}" >&2; exit 2; }

for tool in verilator yosys; do
  if ! command -v $tool > /dev/null; then
    echo "lanes_refused: $tool is not installed" >&2
    exit 2
  fi
done

sources=("$rtl/sync_2ff.sv" "$rtl/reset_sync.sv")
sources+=("$rtl"/sky130/*.sv "$models"/*.v)
sources+=($(ls "$rtl"/vdec*.sv | sort))
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "lanes_refused: missing source $file" >&2
    exit 2
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ============================================================================
# Elaboration at each width
# ============================================================================

failed=0

for lanes in 2 3 4; do
  for tool in verilator yosys; do
    log=$work/$tool.$lanes.log
    if [ $tool = verilator ]; then
      verilator --lint-only -Wno-fatal --top-module vdec -GUNPACK_LANES=$lanes \
        "${sources[@]}" > "$log" 2>&1
    else
      yosys -p "read_slang --allow-use-before-declare --ignore-assertions --top vdec -G UNPACK_LANES=$lanes ${sources[*]}" \
        > "$log" 2>&1
    fi
    status=$?

    if [ $lanes -eq 4 ]; then
      if [ $status -eq 0 ]; then
        verdict="elaborates, as expected"
      else
        verdict="refused, expected to elaborate"
        failed=1
      fi
    elif [ $status -eq 0 ]; then
      verdict="elaborates, expected to be refused"
      failed=1
    elif grep -v "UNPACK_LANES=" "$log" | grep -q "UNPACK_LANES"; then
      verdict="refused, as expected"
    else
      verdict="fails without naming UNPACK_LANES"
      failed=1
    fi
    printf "  UNPACK_LANES = %d  %-9s  exit %d  %s\n" $lanes $tool $status "$verdict"
    if [ $status -ne 0 ]; then
      grep -v "UNPACK_LANES=" "$log" | grep -m 2 -E "UNPACK_LANES|rror" | sed 's/^/      /'
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "lanes_refused: FAIL"
  exit 1
fi
echo "lanes_refused: PASS"
