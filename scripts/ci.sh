#!/usr/bin/env bash
# =============================================================================
# ci.sh    Checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
failed=()

# Function checks of both levels, beside the flow
(signoff run signoff/srs_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/tile_function \
   > build/ci/tile_function.log 2>&1) &
tile_function=$!
(signoff run signoff/srs_chest.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/chest_function \
   > build/ci/chest_function.log 2>&1) &
chest_function=$!

# Reference model
if python3 model/test_model.py > build/ci/model.log 2>&1; then
  echo "PASS  model self-test: $(tail -1 build/ci/model.log)"
else
  echo "FAIL  model self-test: $(tail -1 build/ci/model.log)"
  failed+=(model)
fi

# Multiply-accumulate unit bench, and its planted fault
if scripts/cmac_unit.sh build/ci/cmac > build/ci/cmac.log 2>&1 \
   && ! scripts/cmac_unit.sh build/ci/cmac --broken > build/ci/cmac_broken.log 2>&1 \
   && grep -q "^CHECK_CMAC FAIL" build/ci/cmac_broken.log; then
  echo "PASS  multiply-accumulate unit bench, and FAIL on its planted fault"
else
  echo "FAIL  multiply-accumulate unit bench (build/ci/cmac.log, build/ci/cmac_broken.log)"
  failed+=(cmac)
fi

# Tile flow through placement, floorplan and scan check, early sign-off
if make --no-print-directory tile-check > build/ci/tile_flow.log 2>&1 \
   && grep -q "^CHECK_FLOORPLAN PASS" build/srs_tile/reports/check_floorplan.txt; then
  echo "PASS  tile flow and floorplan check"
else
  echo "FAIL  tile flow and floorplan check (build/ci/tile_flow.log)"
  failed+=(tile_flow)
fi
signoff run signoff/srs_tile.toml --early build/srs_tile/7_dpl.odb --out build/ci/tile_early > build/ci/tile_early.log 2>&1
tail -1 build/ci/tile_early.log
grep -q "^SIGNOFF PARTIAL" build/ci/tile_early.log || failed+=(tile_early)

# Top synthesis and early sign-off on its netlist
if make --no-print-directory top-synth > build/ci/top_synth.log 2>&1; then
  signoff run signoff/srs_chest.toml --early build/srs_chest/synth.v --out build/ci/chest_early > build/ci/chest_early.log 2>&1
  tail -1 build/ci/chest_early.log
  grep -q "^SIGNOFF PARTIAL" build/ci/chest_early.log || failed+=(chest_early)
else
  echo "FAIL  top synthesis (build/ci/top_synth.log)"
  failed+=(top_synth)
fi

# Top floorplan check
if make --no-print-directory top-check > build/ci/top_check.log 2>&1 \
   && grep -q "^CHECK_FLOORPLAN PASS" build/srs_chest/reports/check_floorplan.txt; then
  echo "PASS  top floorplan check"
else
  echo "FAIL  top floorplan check (build/ci/top_check.log)"
  failed+=(top_check)
fi

# Function checks
for level in tile chest; do
  pid_name="${level}_function"
  wait "${!pid_name}"
  grep -E "^(PASS|FAIL|OPEN) " "build/ci/${level}_function.log"
  tail -1 "build/ci/${level}_function.log"
  grep -q "^SIGNOFF \(PARTIAL\|OPEN\)" "build/ci/${level}_function.log" || failed+=("${level}_function")
done

passed=$(( 8 - ${#failed[@]} ))
echo "${passed} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
