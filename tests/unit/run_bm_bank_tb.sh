#!/usr/bin/env bash
# Builds and runs the bank unit test with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/bank_rtl/unit"
mkdir -p "$out"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bm_bank_tb -Mdir "$out/obj" -I"$root/rtl" \
  "$root/rtl/bm_pkg.sv" "$root"/rtl/bm_bank*.sv "$root/rtl/bm_sram_256x128.sv" \
  "$root/rtl/bm_regfile_128x64.sv" "$root/rtl/bm_regfile_64x64.sv" "$root"/rtl/macros/fake*.v \
  "$root/tb/bm_bank_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vbm_bank_tb" "$@" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
