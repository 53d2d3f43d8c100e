#!/usr/bin/env bash
# Show that the clock and flat timing reports fail on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."
repo=$(pwd)

out=${1:-build/clock_report_selftest}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
fixture=$out/fixture
failures=0

# Lay out a project root around the fixture
# The reports run from a root with flow/, constraints/ and build/, so the
# fixture gets one of its own and the project's build folder is left alone.
mkdir -p "$fixture/constraints" "$fixture/build/oduxc_port" "$fixture/build/oduxc"
for folder in flow scripts rtl tests; do
  ln -s "$repo/$folder" "$fixture/$folder"
done
for mode in func shift; do
  cp tests/cases/clock_report/fixture_port.$mode.sdc "$fixture/constraints/oduxc_port.$mode.sdc"
  cp tests/cases/clock_report/fixture_top.$mode.sdc "$fixture/constraints/oduxc.$mode.sdc"
done

# Build the fixture's partition, then its top
# Each level is synthesized, placed and given a clock tree, and the partition
# also writes the abstract and timing views that the top reads.
for level in oduxc_port oduxc; do
  echo "clock_report selftest: building the fixture's $level"
  if ! (cd "$fixture" &&
        FIXTURE_LEVEL=$level FIXTURE_OUT=build/$level yosys -q -c tests/cases/clock_report/fixture_synth.tcl &&
        FLOW_LEVEL=$level FLOW_OUT=build/$level FLOW_VTS="R L" FLOW_THREADS=2 \
          openroad -no_init -no_splash -threads 2 -exit tests/cases/clock_report/fixture_build.tcl &&
        mv build/$level/final_slow.spef build/$level/final.spef &&
        rm build/$level/final_fast.spef) > "$out/build_$level.log" 2>&1; then
    echo "clock_report selftest: FAIL, the fixture's $level did not build, see $out/build_$level.log"
    exit 1
  fi
done

echo "clock_report selftest: removing the band tap's gate from a copy of the top"
if ! (cd "$fixture" && FIXTURE_DB=build/oduxc/cts.odb FIXTURE_OUT=build/oduxc/no_band_tap.odb \
      openroad -no_init -no_splash -exit tests/cases/clock_report/fixture_drop_tap.tcl) > "$out/drop_tap.log" 2>&1; then
  echo "clock_report selftest: FAIL, the copy without a band tap was not written"
  exit 1
fi

echo "clock_report selftest: enabling the band tap from a gated register in a copy of the top"
if ! (cd "$fixture" && FIXTURE_DB=build/oduxc/cts.odb FIXTURE_OUT=build/oduxc/gated_enable.odb \
      openroad -no_init -no_splash -exit tests/cases/clock_report/fixture_gated_enable.tcl) > "$out/gated_enable.log" 2>&1; then
  echo "clock_report selftest: FAIL, the copy with a gated enable register was not written"
  exit 1
fi

# Run one case and compare its exit and its result line
# expect is pass or fail for the exit status, or any where the fixture itself
# misses targets, and pattern is a line the report must hold. A crash never
# counts as a failure of the check.
run_case() {
  local name=$1 expect=$2 pattern=$3 tool=$4
  shift 4
  local script=scripts/clock_report.tcl
  if [ "$tool" = sta ]; then
    script=scripts/flat_timing.tcl
  fi
  local log=$out/$name.log
  echo "clock_report selftest: case $name"
  (cd "$fixture" && env "$@" timeout 1800 "$tool" -no_init -no_splash -threads 2 -exit "$script") > "$log" 2>&1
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
    echo "clock_report selftest: case $name ok"
  else
    echo "clock_report selftest: FAIL case $name: $verdict, see $log"
    failures=$((failures + 1))
  fi
}

# Partition with a clock tree, which meets every target
run_case port_good pass "summary oduxc_port ss func cts.odb: [0-9]+ figures, 0 failed" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_REPORT="$out/port_good.rpt"

# Partition without a clock tree
run_case port_no_tree fail "FAIL clock_tree_core_clk: no clock tree" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_DB=build/oduxc_port/place.odb

# Partition against lowered targets
run_case port_low_insertion fail "FAIL insertion_core_clk [0-9.]+ ps \(at most 50 ps\)" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ff CLOCK_MODE=func CLOCK_LIMIT_INSERTION=50
run_case port_high_enable_slack fail "FAIL enable_setup_slack_func [0-9.]+ ps \(at least 20000 ps\)" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_LIMIT_ENABLE_SLACK=20000

# Missing database
run_case port_missing_db fail "FAIL database: .* not found" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_DB=build/oduxc_port/none.odb

# Partition in shift mode, whose registers behind gates must be reached
run_case port_shift_good pass "summary oduxc_port ss shift cts.odb: [0-9]+ figures, 0 failed" openroad \
  CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=shift CLOCK_REPORT="$out/port_shift.rpt"

# Top with its 19 taps, then a copy without the band tap's gate
run_case top_taps any "pass tap_gates: 19 taps, one gate each" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_PARTITION_REPORT="$out/port_good.rpt" \
  CLOCK_REPORT="$out/top_func.rpt"
run_case top_missing_tap fail "FAIL tap_gates: 18 of 19 taps found on core_clk, missing: band$" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_DB=build/oduxc/no_band_tap.odb

# Top in shift mode: taps, the hierarchy's skew and gated share all measured
run_case top_shift_taps any "(PASS|FAIL) tap_spread [0-9.]+ ps \(at most 20 ps\), 19 taps timed" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=shift CLOCK_PARTITION_REPORT="$out/port_shift.rpt"
run_case top_shift_hierarchy any "(PASS|FAIL) hierarchy_skew_core_clk [0-9.]+ ps \(at most 100 ps\)" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=shift CLOCK_PARTITION_REPORT="$out/port_shift.rpt"
run_case top_gated_share any "PASS gated_share_core_clk_hierarchy [0-9.]+ %" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=shift CLOCK_PARTITION_REPORT="$out/port_shift.rpt"

# Top against a raised share, without the partition's report, with the
# other mode's report, and with a tap enabled from behind a gate
run_case top_high_gated_share fail "FAIL gated_share_core_clk_hierarchy [0-9.]+ % \(at least 95 %\)" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_PARTITION_REPORT="$out/port_good.rpt" CLOCK_LIMIT_GATED_SHARE=95
run_case top_no_partition_report fail "FAIL hierarchy_skew_core_clk not measured" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=func
run_case top_wrong_partition_report fail "FAIL partition_report: .* is not the partition's report at ss in shift mode" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=shift CLOCK_PARTITION_REPORT="$out/port_good.rpt"
run_case top_gated_enable fail "FAIL enable_launch_band: .* sits behind a clock gate" openroad \
  CLOCK_LEVEL=oduxc CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_DB=build/oduxc/gated_enable.odb \
  CLOCK_PARTITION_REPORT="$out/port_good.rpt"

# Tap table of four reports, then with one tap left out
echo "clock_report selftest: case taps_table"
mkdir -p "$out/taps" "$out/taps_missing"
for session in ss.func ss.shift ff.func ff.shift; do
  cp "$out/top_func.rpt" "$out/taps/oduxc.$session.rpt"
  grep -v "^tap pair5 " "$out/top_func.rpt" > "$out/taps_missing/oduxc.$session.rpt"
done
if scripts/clock_reports.sh "$out/taps" taps > "$out/taps_table.log" 2>&1 && [ "$(grep -c '^pair5 ' "$out/taps/taps.rpt")" -eq 4 ]; then
  echo "clock_report selftest: case taps_table ok"
else
  echo "clock_report selftest: FAIL case taps_table: the table of good reports was not written, see $out/taps_table.log"
  failures=$((failures + 1))
fi
echo "clock_report selftest: case taps_missing"
if ! scripts/clock_reports.sh "$out/taps_missing" taps > "$out/taps_missing.log" 2>&1 \
    && grep -q "FAIL taps, .* does not give all 19 taps" "$out/taps_missing.log"; then
  echo "clock_report selftest: case taps_missing ok"
else
  echo "clock_report selftest: FAIL case taps_missing: a report without tap pair5 was not caught, see $out/taps_missing.log"
  failures=$((failures + 1))
fi

# Flat timing with every view, then with one missing or unlinked
run_case flat_views any "pass link: .* no black box" sta FLAT_CORNER=ss FLAT_MODE=func
run_case flat_shift any "(PASS|FAIL) hierarchy_skew_core_clk [0-9.]+ ps \(at most 100 ps\)" sta \
  FLAT_CORNER=ss FLAT_MODE=shift
run_case flat_partition_skew fail "FAIL partition_skew_core_clk_u_port0 [0-9.]+ ps \(at most 1 ps\)" sta \
  FLAT_CORNER=ss FLAT_MODE=func FLAT_LIMIT_PARTITION_SKEW=1
run_case flat_missing_spef fail "FAIL views: build/oduxc_port/none.spef not found" sta \
  FLAT_CORNER=ff FLAT_MODE=func FLAT_PORT_SPEF=build/oduxc_port/none.spef
run_case flat_black_box fail "FAIL link: 8 black boxes" sta \
  FLAT_CORNER=ss FLAT_MODE=func FLAT_PORT_NETLIST=/dev/null

if [ $failures -ne 0 ]; then
  echo "clock_report selftest: FAIL, $failures cases"
  exit 1
fi
echo "clock_report selftest: PASS, every bad input was caught"
