#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build}
threads=${2:-4}
out=$build/views
vts=${FLOW_VTS:-R L}
levels="oduxc_port oduxc"
mkdir -p "$out/logs" "$out/reports"

fail() {
  echo "views: FAIL, $*"
  exit 1
}

# Run one OpenROAD session of flow/views.tcl and stop on its failure
session() {
  local name=$1
  shift
  echo "views: $name"
  if ! env "$@" VIEWS_OUT="$out" FLOW_VTS="$vts" FLOW_THREADS="$threads" \
      openroad -no_init -no_splash -threads "$threads" -exit flow/views.tcl > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    fail "session $name, see $out/logs/$name.log"
  fi
  grep -h -E "^(Wrote|Input drivers|Linked|VDD|VSS|Read) " "$out/logs/$name.log" | sed 's/^/views:   /'
}

# Check the final databases and the partition's abstract stage
for level in $levels; do
  for file in final.odb final.gds final.spef final.v; do
    [[ -s $build/$level/$file ]] || fail "$build/$level/$file not found"
  done
done
for file in oduxc_port.lef oduxc_port_ss.lib oduxc_port_tt.lib oduxc_port_ff.lib; do
  [[ -s $build/oduxc_port/$file ]] || fail "$build/oduxc_port/$file not found, run make abstract-port"
done

# Clear the views of an earlier run
rm -f "$out"/*.gds "$out"/*.lef "$out"/*.lib "$out"/*.v "$out"/*.spef "$out"/*.sdc "$out/views.txt"

# Copy the layouts, netlists and parasitics that the final stages wrote
# The top's GDS already holds the partition's, merged by flow/gds.sh. The
# kit's extraction rules have one corner, so one SPEF serves every corner.
for level in $levels; do
  cp "$build/$level/final.gds" "$out/$level.gds" || fail "copy of $build/$level/final.gds"
  cp "$build/$level/final.v" "$out/$level.v" || fail "copy of $build/$level/final.v"
  cp "$build/$level/final.spef" "$out/$level.spef" || fail "copy of $build/$level/final.spef"
  echo "views: copied the GDS, netlist and SPEF of $level"
done

# Write the Liberty of each corner in a session of its own, and the LEF
# with SS
for corner in ss tt ff; do
  session "timing_oduxc_port_$corner" VIEWS_KIND=timing FLOW_LEVEL=oduxc_port FLOW_OUT="$build/oduxc_port" \
    FLOW_CORNER=$corner FLOW_ABSTRACT_FROM=final FLOW_PORT_VIEWS="$out"
done
mv -f "$out/oduxc_port_latency.txt" "$out/reports/" || fail "no latency file from the partition's SS session"
for corner in ss tt ff; do
  session "timing_oduxc_$corner" VIEWS_KIND=timing FLOW_LEVEL=oduxc FLOW_OUT="$build/oduxc" FLOW_CORNER=$corner \
    FLOW_PORT_VIEWS="$build/oduxc_port"
done

# Write each mode's constraints, resolved on the final database
for level in $levels; do
  for mode in func shift; do
    session "sdc_${level}_$mode" VIEWS_KIND=sdc VIEWS_MODE=$mode FLOW_LEVEL=$level FLOW_OUT="$build/$level"
  done
done

# Read the netlists, SPEF and SDC views back over the Liberty views
for level in $levels; do
  for mode in func shift; do
    session "link_${level}_$mode" VIEWS_KIND=link VIEWS_MODE=$mode FLOW_LEVEL=$level FLOW_OUT="$build/$level" \
      FLOW_CORNER=ss FLOW_PORT_VIEWS="$out"
  done
done

# Check the views and list them
echo "views: checking the views"
if ! "${PYTHON_EXE:-python3}" flow/views_check.py "$build"; then
  fail "see the check above"
fi
echo "views: PASS, $out/views.txt lists the views"
