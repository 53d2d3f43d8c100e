#!/usr/bin/env bash
# Show that the grid drop report fails on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/grid_drop_selftest}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cases=tests/cases/grid_drop
failures=0

# Build the fixture, a register chain on the top's grid, a copy of it
# without VDD's vias between M8 and M9, and a taller one
# At 176.04 um, scripts/bump_sources.py puts a row of pads above the ends
# of the M9 straps, which stop at the last M8 strap of their net.
echo "grid_drop selftest: building the fixture"
if ! (FLOW_LEVEL=oduxc_port FLOW_OUT="$out" FLOW_VTS="R L" FLOW_THREADS=2 FIXTURE_HEIGHT=167.94 \
        FIXTURE_OUT="$out/fixture.odb" openroad -no_init -no_splash -threads 2 -exit $cases/fixture.tcl &&
      FLOW_LEVEL=oduxc_port FLOW_OUT="$out" FLOW_VTS="R L" FLOW_THREADS=2 FIXTURE_HEIGHT=176.04 \
        FIXTURE_OUT="$out/taller.odb" openroad -no_init -no_splash -threads 2 -exit $cases/fixture.tcl &&
      FIXTURE_DB="$out/fixture.odb" FIXTURE_OUT="$out/no_top_vias.odb" \
        openroad -no_init -no_splash -exit $cases/break_grid.tcl) > "$out/fixture.log" 2>&1; then
  echo "grid_drop selftest: FAIL, the fixture did not build, see $out/fixture.log"
  exit 1
fi

# Write the feed points of both dies, and a line that does not read
cp $cases/fixture.toml "$out/fixture.toml"
cp $cases/fixture.toml "$out/taller.toml"
if ! (python3 scripts/bump_sources.py 129.6 167.94 "$out/fixture.toml" &&
      python3 scripts/bump_sources.py 129.6 176.04 "$out/taller.toml") > "$out/sources.log" 2>&1; then
  echo "grid_drop selftest: FAIL, scripts/bump_sources.py did not write the feed points, see $out/sources.log"
  exit 1
fi
sed 's/\["M9", 8.864, 60.000\]/["M9", 8.864, sixty]/' "$out/fixture.toml" > "$out/unread.toml"
sed 's/^ir_drop_pct = .*/ir_drop_pct = 0.0001/' signoff/oduxc.limits.toml > "$out/low.limits.toml"

# Run one case and compare its exit and its result line
# A crash or a time-out never counts as the failure that a case expects.
run_case() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  echo "grid_drop selftest: case $name"
  env GRID_DB="$out/fixture.odb" GRID_CONFIG="$out/fixture.toml" GRID_SDC=$cases/fixture.sdc \
    GRID_OUT="$out/$name" GRID_THREADS=2 "$@" \
    timeout 900 openroad -no_init -no_splash -threads 2 -exit scripts/grid_drop.tcl > "$log" 2>&1
  local status=$?
  local verdict=ok
  if [ $status -gt 128 ] || [ $status -eq 124 ]; then
    verdict="crashed or timed out with exit $status"
  elif [ "$expect" = pass ] && [ $status -ne 0 ]; then
    verdict="exit $status, expected 0"
  elif [ "$expect" = fail ] && [ $status -eq 0 ]; then
    verdict="exit 0, expected a failure"
  elif ! grep -Eq "$pattern" "$log"; then
    verdict="no line matching '$pattern'"
  fi
  if [ "$verdict" = ok ]; then
    echo "grid_drop selftest: case $name ok"
  else
    echo "grid_drop selftest: FAIL case $name: $verdict, see $log"
    failures=$((failures + 1))
  fi
}

# Fixture as built, then against a lowered limit
run_case good pass "PASS drop_VSS [0-9.]+% \([0-9.]+ mV\) at "
run_case low_limit fail "FAIL drop_VDD [0-9.]+% \([0-9.]+ mV\) at .*, at most 0.0001%" GRID_LIMITS="$out/low.limits.toml"

# Missing database, feed points of another die, a line that does not read
run_case missing_db fail "FAIL database: .*/none.odb not found" GRID_DB="$out/none.odb"
run_case other_die fail "FAIL sources: .*taller.toml was written for another outline than 129.600 x 167.940 um" \
  GRID_CONFIG="$out/taller.toml"
run_case unread_line fail "FAIL config: .*unread.toml: sources.VDD does not read" GRID_CONFIG="$out/unread.toml"

# Pads past the ends of the straps
run_case past_strap_ends fail "FAIL sources: the point \(8.864, 166.000\) on M9 lies on no wire of VDD" \
  GRID_DB="$out/taller.odb" GRID_CONFIG="$out/taller.toml"

# Grid whose VDD straps on M9 are cut off from the rest
run_case cut_grid fail "FAIL analysis: analyze_power_grid on VDD stopped" GRID_DB="$out/no_top_vias.odb"

if [ $failures -ne 0 ]; then
  echo "grid_drop selftest: FAIL, $failures cases"
  exit 1
fi
echo "grid_drop selftest: PASS, every bad input was caught"
