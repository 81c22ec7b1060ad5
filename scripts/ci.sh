#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : integration checks at every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

# Each step logs to build/ci/NAME.log and prints its last lines.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
    grep -E '^(PASS|FAIL|OPEN|CHECK|SIGNOFF|  )' "$log_dir/$name.log" | tail -25
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -40 "$log_dir/$name.log"
  fi
}

# Function: lock, design, bench, mutants and coverage
step function_top   signoff run signoff/idr_top.toml  -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_top
step function_tile  signoff run signoff/idr_tile.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_tile

# The same on the copies of the RTL and the bench with the error flag clear
# of release 1.2, and the clear's planted faults
step eco_src        make eco-src
step function_eco   signoff run signoff/idr_top_eco.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_eco
step eco_faults     make eco-faults

# The 1.45 GHz grade: lock, design and bench of both levels. The bench runs
# again at each level, because the sign-off command times every run at the
# level's own period, although the sources equal those of the clear ECO.
step faults_1450_patches make faults-1450-patches
step function_tile_1450 signoff run signoff/idr_tile_1450.toml -j "$jobs" --only lock,design,bench --out build/signoff/ci_function_tile_1450
step function_top_1450  signoff run signoff/idr_top_1450.toml  -j "$jobs" --only lock,design,bench --out build/signoff/ci_function_top_1450

# Planted RTL faults, each of which one bench run must fail, about three minutes
step bench_faults   make -f tests/faults/faults.mk -j "$jobs" faults
step tile_gates     make gates
step tile_gates_self make gates-selftest
step reset_check    make reset-check
step reset_self     make reset-check-selftest

# The 1.35 GHz product's flow at full size, through detailed routing and the
# ECO stage of each level
step flow           make tile-views
step flow_eco       make eco-synth eco-stage eco-views
step equiv_tile     make tile-equiv TILE_EQUIV_NETLIST=build/idr_tile/eco/idr_tile.v
step equiv_eco      make eco-equiv
step early          make early
step route_check    make check-route
step slack_gate     make slack-gate

# The grade's flow through routing and the ECO stage at both levels, its
# equivalence, early checks, route check and slack gate
step flow_1450        make tile-1450-views top-1450-eco
step equiv_1450       make equiv-1450
step early_1450       make early-1450
step route_check_1450 make check-route-1450
step slack_gate_1450  make slack-gate-1450

# Project checks; the IR sum needs whole sign-off runs and stays in make signoff
step floorplan      make check-floorplan
step stage_fill     make check-stage-fill
step latency        make check-latency
step slvt_share     make check-slvt-share
step clone_fanout   make check-clone-fanout
step flat_timing    make check-flat-timing
step clock_flat     make check-clock-flat
step untimed_arcs   make check-untimed-arcs
step bumps          make check-bumps
step checks_self    make checks-selftest

# Scan shift of the final netlists with the kit's cell models, about 15 s for
# both levels, and its bad inputs in about 5 s
step scan_sim       make scan-sim
step scan_sim_self  make scan-sim-selftest

echo
echo "failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
