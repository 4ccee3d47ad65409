#!/bin/sh
# Builds and runs the top-level unit test; BANK=real uses rtl/bm_bank*.sv instead of the behavioral bank.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top_rtl/unit_${BANK:-model}
rtl=$root/rtl
mkdir -p "$out"
if [ "$BANK" = real ]; then bank="$(ls $rtl/bm_bank*.sv)"; else bank=$root/tests/unit/top_bank_model.sv; fi
cd "$out"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -I$rtl \
  $rtl/bm_pkg.sv $(ls $rtl/*.sv | grep -v bm_pkg | grep -v bm_bank) $rtl/macros/*.v $bank \
  $root/tests/unit/top_tb.sv --top-module top_tb -o top_tb > build.log 2>&1
./obj_dir/top_tb | tee run.log
grep -q "UNIT PASS" run.log
