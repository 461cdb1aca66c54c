#!/usr/bin/env bash
# Sign-off of both levels
set -u -o pipefail
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
threads=${THREADS:-8}
source scripts/steps.sh

# Build each level to its filled GDS and run its sign-off
step tile-build make bsc_tile-finish THREADS="$threads"
step tile-fill-check make bsc_tile-fill-check
step tile-signoff bash -c "signoff run signoff/bsc_tile.toml --out $out/bsc_tile | tee $out/bsc_tile.out; grep -q '^SIGNOFF PASS' $out/bsc_tile.out"
step top-build make bsc_top-finish THREADS="$threads"
step top-fill-check make bsc_top-fill-check
step top-signoff bash -c "signoff run signoff/bsc_top.toml --out $out/bsc_top | tee $out/bsc_top.out; grep -q '^SIGNOFF PASS' $out/bsc_top.out"

# The project's own checks on the final databases and netlists
step tile-scan-flush make scan-flush LEVEL=bsc_tile
step top-scan-flush make scan-flush LEVEL=bsc_top
step reset-x make reset-x
step reset-x-netlist make reset-x RESET_X_NETLIST=build/bsc_top/final.v RESET_X_OPTIONS=--scan-out-as-data
step reset-skew make reset-skew
step flat-timing make flat-timing
step flat-timing-unfilled make flat-timing-unfilled
step clock-skew make clock-skew
step clock-power make clock-power
step clock-picture make clock-picture
step tile-under-top make tile-under-top
step tile-stage-check make check-stage LEVEL=bsc_tile CHECK_STAGE=final
step top-stage-check make check-stage LEVEL=bsc_top CHECK_STAGE=final
step tile-outline make check LEVEL=bsc_tile DATABASE=build/bsc_tile/final.odb
step top-floorplan make check LEVEL=bsc_top DATABASE=build/bsc_top/final.odb

# Hand-off views of both levels, read back beside their sign-off runs; the tile's first, since the top's readback
# times the top on them
step tile-handoff make bsc_tile-handoff
step top-handoff make bsc_top-handoff

finish_steps
