#!/usr/bin/env bash
# Show that the scan shift check fails on broken chains
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/scan_shift_selftest
if [[ ${1:-} == --out ]]; then
  out=$2
  shift 2
fi
netlist=${1:-build/oduxc_port/place.v}

fail() {
  echo "scan_shift selftest: FAIL, $*"
  exit 1
}

[[ -s $netlist ]] || fail "no netlist $netlist"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
rm -rf "$out"
mkdir -p "$out"

# Read the Liberty of every threshold voltage in use
liberty_args=()
for vt in $(grep -ohE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  for group in SEQ INVBUF AO OA SIMPLE; do
    library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib* 2>/dev/null | head -1)
    [[ -n $library ]] || fail "no $group library for VT $vt"
    liberty_args+=(--liberty "$library")
  done
done

# Break a core_clk chain at a scan enable, the ring_clk chain at a scan input
# and an rx_clk chain by leaving one flop out
# Only the simulation can see the tied scan enable, because the chain's
# wiring stays whole.
echo "scan_shift selftest: planting three faults in a copy of $netlist"
copy=$out/broken.v
python3 scripts/scan_chains.py plant --netlist "$netlist" --chain 0 16 17 --copy "$copy" \
  "${liberty_args[@]}" || fail "could not plant the faults"

# Expect each fault to be seen for its own reason, and every other chain to pass
verdict() {
  awk -v chain="$1" '
    $1 ~ /^[0-9]+$/ && ($5 == "pass" || $5 == "FAIL") { if (found) exit; if ($1 == chain) { found = 1; print $5 }; next }
    found { print }' "$report"
}
expect() {
  local chain=$1 pattern=$2 reason=$3 lines
  lines=$(verdict "$chain")
  if [[ $(head -1 <<< "$lines") == FAIL ]] && grep -q "$pattern" <<< "$lines"; then
    echo "scan_shift selftest: chain $chain fails in $simulator, $reason"
  else
    echo "$lines"
    fail "chain $chain does not fail with '$pattern' in $simulator"
  fi
}

# Run the check on the copy in each simulator
# Icarus drives the cut inputs with X and Verilator with random values, so
# each path has to catch the faults by itself.
simulators=(${SCAN_SHIFT_SIM:-icarus verilator})
for simulator in "${simulators[@]}"; do
  echo "scan_shift selftest: running the scan shift check on the copy with $simulator"
  run=$out/$simulator
  if SCAN_SHIFT_SIM=$simulator scripts/scan_shift.sh --out "$run" oduxc_port "$copy" > "$run.log" 2>&1; then
    fail "the check passed on the planted faults with $simulator"
  fi
  report=$run/chains.rpt
  [[ -s $report ]] || { tail -20 "$run.log"; fail "the check did not run to a verdict with $simulator"; }

  expect 0 "bits wrong" "the tied scan enable is seen in simulation"
  if verdict 0 | grep -q "broken\|clocked by\|hangs off"; then
    fail "chain 0 fails on its wiring, so the $simulator simulation was not what caught it"
  fi
  expect 16 "broken after .* constant" "the tied scan input breaks the trace"
  expect 16 "bits wrong" "the tied scan input is seen in simulation"
  expect 17 "hangs off this chain" "the flop left out is found hanging off it"
  grep -q "scan_shift: FAIL (16 of 19 chains pass)" "$report" ||
    fail "expected exactly chains 0, 16 and 17 to fail in $simulator: $(tail -1 "$report")"
done
echo "scan_shift selftest: PASS, the planted faults were caught in ${simulators[*]}"
