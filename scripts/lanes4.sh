#!/usr/bin/env bash
# =============================================================================
# lanes4.sh    Bench and tile synthesis with four lanes
# =============================================================================
#
# The design builds with srs_pkg::LANES = 2. This run repeats both benches and
# the tile's synthesis on a copy of the RTL with LANES = 4, for the sizing
# record and design review R5.
set -euo pipefail
cd "$(dirname "$0")/.."

variant=build/lanes4
rm -rf "$variant"
mkdir -p "$variant/rtl" "$variant/designs" "$variant/signoff"
cp rtl/*.sv "$variant/rtl/"
sed -i 's/localparam int LANES          = 2;/localparam int LANES          = 4;/' "$variant/rtl/srs_pkg.sv"
grep -q "LANES          = 4;" "$variant/rtl/srs_pkg.sv"

# Design descriptions and configurations that point at the copy
for level in srs_tile srs_chest; do
  sed "s#\"rtl/#\"$variant/rtl/#g" "designs/$level.json" > "$variant/designs/$level.json"
  sed -e "s#^design *= .*#design = \"$variant/designs/$level.json\"#" \
      -e "s#^include *= .*#include = \"signoff/$level.limits.toml\"#" "signoff/$level.toml" > "$variant/signoff/$level.toml"
  signoff run "$variant/signoff/$level.toml" --only design,bench -j 4 --out "$variant/$level.bench" \
    | tee "$variant/$level.bench.log"
  grep -q "^SIGNOFF PARTIAL" "$variant/$level.bench.log"
done

# Tile synthesis with the flow's settings
make --no-print-directory -C "$FLOW_HOME" NUM_CORES=4 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
  DESIGN_CONFIG="$PWD/flow/srs_tile/config.mk" WORK_HOME="$PWD/$variant/orfs" \
  VERILOG_FILES="$(printf "$PWD/$variant/rtl/%s " srs_pkg.sv srs_clock_gate.sv srs_lane.sv srs_antenna_regs.sv srs_tile.sv)" \
  synth > "$variant/synth.log" 2>&1
awk '/=== design hierarchy ===/ {found = 1} found && / srs_tile$/ {print "tile cells with four lanes: " $1; exit}' \
  "$variant/orfs/reports/asap7/srs_tile/base/synth_stat.txt"
