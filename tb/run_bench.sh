#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds and runs the testbench at one window depth
# ============================================================================
#
# Usage: tb/run_bench.sh [-w WINDOW] [-s SEED] [-r RTL_DIR] [TEST ...]
# Run from the project root. Without -w the tile's own default is used. A
# different window compiles a copy of the RTL whose tile default is changed,
# because the testbench never overrides parameters. -r takes the RTL from
# another folder, such as a copy with a planted fault.

set -euo pipefail

window=
seed=1
rtl=rtl
while getopts "w:s:r:" option; do
  case "$option" in
    w) window=$OPTARG ;;
    s) seed=$OPTARG ;;
    r) rtl=${OPTARG%/} ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if ! ls "$rtl"/idr_*.sv > /dev/null 2>&1; then
  echo "run_bench: no RTL in $rtl" >&2
  exit 1
fi
default=$(grep -oE "WINDOW[[:space:]]*=[[:space:]]*[0-9]+" "$rtl/idr_tile.sv" | head -1 | grep -oE "[0-9]+$" || true)
if [ -z "$default" ]; then
  echo "run_bench: no WINDOW default found in $rtl/idr_tile.sv" >&2
  exit 1
fi
window=${window:-$default}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload partial mix empty reset spacing overflow stall repeat config restart random)
fi

root=$(pwd)
build=${BENCH_BUILD:-$root/build/tb}/window$window
period_ns=0.7407
verilator=${VERILATOR:-verilator}
threads=${BENCH_THREADS:-4}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rm -rf "$build"
mkdir -p "$build/rtl"
cp "$rtl"/*.sv "$build/rtl/"
if [ "$window" != "$default" ]; then
  sed -i -E "s/(WINDOW[[:space:]]*=[[:space:]]*)$default\b/\1$window/" "$build/rtl/idr_tile.sv"
  if cmp -s "$build/rtl/idr_tile.sv" "$rtl/idr_tile.sv"; then
    echo "run_bench: could not change the WINDOW default in idr_tile.sv" >&2
    exit 1
  fi
fi

sources=(model/fakeram_256x64.sv model/ICGx1_ASAP7_75t_R.sv "$build"/rtl/*.sv
         tb/idr_model.sv tb/idr_scenario.sv tb/idr_tb.sv)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Registers start from random values, drawn again for every seed, so that
# each reset is taken from a random state.
if ! "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --x-initial unique \
     --top idr_tb --Mdir "$build/obj" -o bench "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
printf "%-14s %-6s %-8s %-10s %s\n" test window seconds result summary
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  set +e
  "$build/obj/bench" +test="$test" +seed="$seed" +window="$window" +period_ns=$period_ns \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  summary=$(grep -m1 '^SUMMARY' "$log" | sed 's/^SUMMARY //; s/test=[^ ]* //; s/seed=[^ ]* //; s/window=[^ ]* //')
  printf "%-14s %-6s %-8.2f %-10s %s\n" "$test" "$window" "$seconds" "$result" "$summary"
  grep -m3 "BENCH FAIL" "$log" | sed 's/^/               /' || true
  grep "^FIGURE stream_slot_rate" "$log" | sed 's/^/               /' || true
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.2f s, %d of %d runs failed\n" "$total" "$failed" "${#tests[@]}"
[ "$failed" -eq 0 ]
