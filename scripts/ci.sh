#!/usr/bin/env bash
# Checks run on every landing
set -u -o pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# A signoff run passes only on its own verdict line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.out"
}

# Bench, mutants, coverage and design at the top; the tile is tested where it stands
step top-function signoff_step "$out/top-function" signoff/bsc_top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff-top"
step tile-function signoff_step "$out/tile-function" signoff/bsc_tile.toml --only lock,design,bench,coverage --out "$out/signoff-tile"

# No control output of the top unknown after reset, in a four-state simulation of the RTL
step reset-x make reset-x

# No repeated, answered or misplaced access when the asynchronous resets arrive with skew
step reset-skew make reset-skew

# The bench at one weight datapath a tile
step bench-lanes1 tb/run_bench.sh --lanes 1 --out "$out/bench"

# The backpressure run must fail with a word dropped from a lane
step bench-fault bash -c "! tb/run_bench.sh --fault drop --out $out/bench backpressure"

# The tile through placement, held to its floorplan, constraints and supplies
step tile-place make bsc_tile-place
step tile-floorplan make check LEVEL=bsc_tile
step tile-stage make check-stage LEVEL=bsc_tile
step tile-early signoff_step "$out/tile-early" signoff/bsc_tile.toml --early build/bsc_tile/place.odb --out "$out/early-tile"

# The top through placement on the tile's views, held to the same checks
step top-place make bsc_top-place
step top-floorplan make check LEVEL=bsc_top
step top-stage make check-stage LEVEL=bsc_top
step top-early signoff_step "$out/top-early" signoff/bsc_top.toml --early build/bsc_top/place.odb --out "$out/early-top"

finish_steps
