#!/usr/bin/env bash
# =============================================================================
# cmac_unit.sh    Multiply-accumulate unit bench in Verilator
# =============================================================================
# Usage: scripts/cmac_unit.sh WORK [--broken]
# With --broken the bench runs on a copy of the unit whose op_conj input is
# held low, which must fail.
set -euo pipefail
work=${1:?work folder}
mkdir -p "$work"
source=rtl/srs_cmac.sv
if [ "${2:-}" = "--broken" ]; then
  sed 's/operand_conj <= op_conj;/operand_conj <= 1'"'"'b0;/' rtl/srs_cmac.sv > "$work/srs_cmac_broken.sv"
  if cmp -s rtl/srs_cmac.sv "$work/srs_cmac_broken.sv"; then
    echo "FAIL  planted fault not applied"
    exit 1
  fi
  source=$work/srs_cmac_broken.sv
  work=$work/broken
  mkdir -p "$work"
fi

verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module srs_cmac_tb \
  -Mdir "$work/obj" "$source" tb/srs_cmac_tb.sv > "$work/build.log" 2>&1 \
  || { echo "FAIL  bench build ($work/build.log)"; exit 1; }

status=0
for seed in 1 2 3; do
  "$work/obj/Vsrs_cmac_tb" +cycles=200000 +seed=$seed > "$work/run_$seed.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$work/run_$seed.log"; then
    echo "PASS  seed $seed: $(grep '^BENCH' "$work/run_$seed.log")"
  else
    echo "FAIL  seed $seed: $(grep '^BENCH' "$work/run_$seed.log" || echo 'no verdict line')"
    status=1
  fi
done
[ $status -eq 0 ] && echo "CHECK_CMAC PASS" || echo "CHECK_CMAC FAIL"
exit $status
