#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of idr_top in poppy
# ============================================================================
#
# Usage: [RESET_RTL=DIR] tools/reset_xcheck.sh [-n RESET_CYCLES] [-s]
# Run from the project root. RESET_RTL names the RTL folder, rtl by default.
# -n sets how many edges rst_n is held low (3 by default, 0 never applies
# it). -s is the self-test: the check must report unknown outputs when reset
# is never applied and when it lasts one edge.

set -euo pipefail

reset_cycles=3
selftest=0
while getopts "n:s" option; do
  case "$option" in
    n) reset_cycles=$OPTARG ;;
    s) selftest=1 ;;
    *) exit 2 ;;
  esac
done

root=$(pwd)
build=${RESET_BUILD:-$root/build/reset_check}
rtl=$(cd "${RESET_RTL:-rtl}" && pwd)
sim=${SIM:-poppy}
threads=${RESET_THREADS:-2}

if ! command -v "$sim" > /dev/null; then
  echo "reset_xcheck: $sim not found" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mkdir -p "$build"
sources=$build/sources.f
{
  echo "$root/model/fakeram_256x64.sv"
  echo "$root/model/ICGx1_ASAP7_75t_R.sv"
  for file in "$rtl"/*.sv; do echo "$file"; done
  echo "$root/tests/reset/idr_reset_tb.sv"
} > "$sources"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# $1 reset cycles; leaves the log name in log and 1 in passed on a clean pass
run_check() {
  log=$build/reset_cycles$1.log
  set +e
  "$sim" sim -f "$sources" --top idr_reset_tb --timescale 1ns/1ps --seed 1 --threads "$threads" --build-threads "$threads" \
    --cache "$build/cache" +reset_cycles="$1" > "$log" 2>&1
  status=$?
  set -e
  grep -E "^RESET CHECK" "$log" | head -6 || true
  passed=0
  if [ "$status" -eq 0 ] && grep -q "^RESET CHECK PASS" "$log" && ! grep -q "^RESET CHECK FAIL" "$log"; then
    passed=1
  fi
}

if [ "$selftest" -eq 0 ]; then
  run_check "$reset_cycles"
  if [ "$passed" -eq 1 ]; then
    echo "reset-check: pass, see $log"
    exit 0
  fi
  echo "reset-check: FAIL (simulator exit $status), see $log" >&2
  exit 1
fi

# Each bad input must fail on unknown outputs, not on a crash
for bad_cycles in 0 1; do
  run_check "$bad_cycles"
  if [ "$passed" -eq 1 ] || ! grep -qE "^RESET CHECK FAIL edge [0-9]+: vtx[0-7]_slot unknown" "$log"; then
    echo "reset-check-selftest: FAIL, no unknown output reported with $bad_cycles reset edges, see $log" >&2
    exit 1
  fi
  echo "reset-check-selftest: with $bad_cycles reset edges the check fails as it must"
done
echo "reset-check-selftest: pass"
