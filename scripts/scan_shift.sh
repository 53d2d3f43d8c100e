#!/usr/bin/env bash
# Scan shift simulation through every chain
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh [--out DIR] oduxc_port PORT_NETLIST
       scripts/scan_shift.sh [--out DIR] oduxc TOP_NETLIST PORT_NETLIST"
out=""
if [[ ${1:-} == --out ]]; then
  out=$2
  shift 2
fi
level=${1:-}
case "$level:$#" in
  oduxc_port:2) netlists=("$2") ;;
  oduxc:3) netlists=("$2" "$3") ;;
  *) echo "$usage"; echo "scan_shift: FAIL, wrong arguments"; exit 1 ;;
esac
out=${out:-build/scan_shift/$level}
margin=${SCAN_SHIFT_MARGIN:-64}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Choose the simulator
# Icarus is four-state and drives the cut inputs with X, which covers every
# value at once, so it stays the default for the partition, whose shift takes
# minutes. The top holds eight partitions, and Icarus managed under one cycle
# a second there, so the top defaults to Verilator. Verilator is two-state and
# can't hold X, so on that path the cut inputs and the free inputs take random
# values, drawn anew on every cycle, and the shift runs once for each seed in
# SCAN_SHIFT_SEEDS.
simulator=${SCAN_SHIFT_SIM:-}
if [[ -z $simulator ]]; then
  simulator=icarus
  [[ $level == oduxc ]] && simulator=verilator
fi
case $simulator in
  icarus) tools=(iverilog vvp) inputs=x ;;
  verilator) tools=(verilator make c++) inputs=random ;;
  *) fail "SCAN_SHIFT_SIM is $simulator, expected icarus or verilator" ;;
esac

# Check tools and inputs
for tool in "${tools[@]}" python3 tclsh; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "no netlist $netlist"
done
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $level from ${netlists[*]}, simulated with $simulator"

# Find the typical Liberty of every threshold voltage in use
vts=$(grep -ohE '_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" | sort -u | sed 's/_ASAP7_75t_//')
[[ -n $vts ]] || fail "no ASAP7 cells in the netlists"
libraries=()
for vt in $vts; do
  for group in SEQ INVBUF AO OA SIMPLE; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib* 2>/dev/null | head -1)
    [[ -n $library ]] || fail "no $group library for VT $vt"
    libraries+=("$library")
  done
done
if [[ $level == oduxc ]]; then
  libraries+=("$library_dir/fakeram_256x128.lib")
fi
echo "scan_shift: VTs $(echo $vts), ${#libraries[@]} libraries"

# Read the chain share of the flow settings
share_args=()
for share_level in oduxc_port oduxc; do
  share=$(echo "source flow/scan_chains.tcl; puts [dict get \$scan_chain_share $share_level]" | tclsh) ||
    fail "no chain share for $share_level in flow/scan_chains.tcl"
  share_args+=(--share "$share_level=$share")
done

# Collect the tool arguments
liberty_args=()
for library in "${libraries[@]}"; do
  liberty_args+=(--liberty "$library")
done
netlist_args=()
for netlist in "${netlists[@]}"; do
  netlist_args+=(--netlist "$netlist")
done

# Keep only the cells that can reach a scan input, scan enable, clock or scan
# output pin
# The other inputs of those cells (D of the scan flops, enables of the clock
# gates) are then driven with X in Icarus, so any value there is covered, and
# with random values in Verilator. The simulation holds under two thirds of
# the cells. SCAN_SHIFT_FULL=1 simulates every cell.
cone_args=(--cone)
sources=("$out/cone.v")
if [[ ${SCAN_SHIFT_FULL:-0} == 1 ]]; then
  cone_args=()
  sources=("${netlists[@]}")
fi

# Trace the chains and write the cell models, testbench and stimulus
# The cell models come from the Liberty functions. The clock gates' statetable
# has none, so they take the model in tests/cases/scan_shift, and the SRAM macro a
# stub with X outputs, which Verilator turns into random constants.
python3 scripts/scan_chains.py prepare --level "$level" --out "$out" --margin "$margin" \
  --package rtl/oduxc_pkg.sv --gate-model tests/cases/scan_shift/icg_model.v --inputs "$inputs" "${cone_args[@]}" \
  "${share_args[@]}" "${liberty_args[@]}" "${netlist_args[@]}" || fail "could not trace the chains"

# Compile in Verilator
# Verilator itself peaks near 5 GB on the top, and four compiler jobs near
# 7 GB.
if [[ $simulator == verilator ]]; then
  seeds=(${SCAN_SHIFT_SEEDS:-1 2})
  [[ ${#seeds[@]} -gt 0 ]] || fail "SCAN_SHIFT_SEEDS is empty"

  # Check the seeds, since Verilator accepts only positive ones
  for seed in "${seeds[@]}"; do
    [[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed $seed is not a positive number"
  done

  echo "scan_shift: compiling with Verilator"
  start=$(date +%s)
  timeout "${SCAN_SHIFT_BUILD_TIMEOUT:-3600}" verilator --binary --timing -j 4 \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -Mdir "$out/verilator" -o shift \
    "$out/scan_shift_tb.v" "$out/models.v" "${sources[@]}" > "$out/compile.log" 2>&1 ||
    { tail -20 "$out/compile.log"; fail "Verilator could not compile"; }
  [[ -x $out/verilator/shift ]] || fail "Verilator built no model"
  echo "scan_shift: compiled in $(( $(date +%s) - start )) s"
  echo "scan_shift: Verilator is two-state, so the cut inputs and free inputs take random values" \
    "in place of X, new on every cycle, for seeds ${seeds[*]}"

  # Shift once for each seed
  # The seed sets the flops' starting values, the macro stub outputs and
  # every value that the testbench draws.
  for seed in "${seeds[@]}"; do
    echo "scan_shift: simulating with seed $seed"
    start=$(date +%s)
    rm -f "$out/response.txt"
    timeout "${SCAN_SHIFT_TIMEOUT:-10800}" "$out/verilator/shift" +verilator+seed+$seed +verilator+rand+reset+2 |
      tee "$out/sim.log" || fail "the simulation stopped (seed $seed)"
    cp "$out/sim.log" "$out/sim_seed$seed.log"
    grep -q "scan_shift: simulated" "$out/sim.log" || fail "the simulation did not finish (seed $seed)"
    echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

    # Compare every scan output with its expected sequence
    python3 scripts/scan_chains.py check --out "$out" || fail "see $out/chains.rpt (seed $seed)"
    cp "$out/chains.rpt" "$out/chains_seed$seed.rpt"
  done
  exit 0
fi

# Compile and shift
echo "scan_shift: compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb \
  "$out/scan_shift_tb.v" "$out/models.v" "${sources[@]}" > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "Icarus could not compile"; }
echo "scan_shift: compiled in $(( $(date +%s) - start )) s, simulating"
start=$(date +%s)
timeout "${SCAN_SHIFT_TIMEOUT:-10800}" vvp -n "$out/shift.vvp" | tee "$out/sim.log" ||
  fail "the simulation stopped"
grep -q "scan_shift: simulated" "$out/sim.log" || fail "the simulation did not finish"
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

# Compare every scan output with its expected sequence
python3 scripts/scan_chains.py check --out "$out" || fail "see $out/chains.rpt"
