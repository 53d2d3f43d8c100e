#!/usr/bin/env bash
# Show that the four-state reset check fails on a planted fault and on bad ring inputs
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset_x_selftest}
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# run the check on one bad input, which it must fail for the expected reason
expect_fail() {
  local name=$1
  local reason=$2
  if RTL_ROOT=$3 RESET_X_PLUSARGS=$4 scripts/reset_x.sh "$out/$name" > "$out/$name.log" 2>&1; then
    echo "reset_x selftest: FAIL, the check passed on $name"
    exit 1
  fi
  grep -q "reset_x: FAIL" "$out/$name.log" || { echo "reset_x selftest: FAIL, $name did not run to a verdict"; exit 1; }
  grep -q "$reason" "$out/$name.log" || { echo "reset_x selftest: FAIL, $name failed without \"$reason\""; exit 1; }
  echo "reset_x selftest: $name caught"
}

echo "reset_x selftest: planting tests/cases/faults/reset_x_unreset_valid.patch"
patch -s -d "$out" -p1 < tests/cases/faults/reset_x_unreset_valid.patch
expect_fail unreset_valid "unknown tx_valid" "$out/rtl" ""

echo "reset_x selftest: offering a ring word after reset"
expect_fail ring_word "ring word" rtl +ring_word

echo "reset_x selftest: driving ring_in_valid unknown after reset"
expect_fail unknown_ring_in "unknown ring_out_valid" rtl +unknown_ring_in

echo "reset_x selftest: PASS, every bad input was caught"
