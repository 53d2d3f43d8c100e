#!/usr/bin/env bash
# Four-state reset simulation of the slice in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset_x}
rtl_root=${RTL_ROOT:-rtl}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "reset_x: FAIL, iverilog not found"; exit 1; }

echo "reset_x: compiling with Icarus"
iverilog -g2012 -o "$out/reset_x.vvp" -s oduxc_reset_x_tb \
  "$rtl_root/oduxc_pkg.sv" "$rtl_root"/common/*.sv "$rtl_root"/macro/*.sv \
  "$rtl_root"/port/*.sv "$rtl_root"/top/*.sv \
  tests/cases/reset_x/icg_model.v tests/cases/reset_x/gate_models.v tests/cases/reset_x/oduxc_reset_x_tb.sv 2>&1 | tee "$out/compile.log"

echo "reset_x: simulating"
timeout 1800 vvp -n "$out/reset_x.vvp" ${RESET_X_PLUSARGS:-} | tee "$out/sim.log"

grep -q "reset_x: PASS" "$out/sim.log" || { echo "reset_x: FAIL"; exit 1; }
