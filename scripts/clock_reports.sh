#!/usr/bin/env bash
# Clock and flat timing reports at SS and FF, in both modes
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the report folder and the parts to run, all three by default
# CLOCK_PORT_DB and CLOCK_TOP_DB replace the clock tree databases, and
# CLOCK_PORT_SPEF and CLOCK_TOP_SPEF give their parasitics.
out=${1:?usage: scripts/clock_reports.sh OUT [port] [top] [taps] [flat]}
shift
parts=${*:-port top taps flat}
timeout_seconds=${CLOCK_TIMEOUT:-7200}
threads=2
mkdir -p "$out/logs"
summary=()
failed=0

# Run one session and keep its verdict
run_session() {
  local name=$1
  shift
  echo "clock_reports: $name"
  if timeout "$timeout_seconds" "$@" > "$out/logs/$name.log" 2>&1; then
    verdict=pass
  else
    verdict="FAIL (exit $?)"
    failed=1
  fi
  local line
  line=$(grep -h "summary" "$out/$name.rpt" 2>/dev/null | tail -1)
  summary+=("$(printf '%-28s %-16s %s' "$name" "$verdict" "${line:-no report, see logs/$name.log}")")
  echo "clock_reports: $name $verdict"
}

# Partition first, so the top can add the partition's own latency
for part in $parts; do
  case $part in
    port)
      for corner in ss ff; do
        for mode in func shift; do
          name=oduxc_port.$corner.$mode
          run_session "$name" env CLOCK_LEVEL=oduxc_port CLOCK_CORNER=$corner CLOCK_MODE=$mode \
            CLOCK_DB="${CLOCK_PORT_DB:-build/oduxc_port/cts.odb}" ${CLOCK_PORT_SPEF:+CLOCK_SPEF=$CLOCK_PORT_SPEF} \
            CLOCK_REPORT="$out/$name.rpt" CLOCK_THREADS=$threads \
            openroad -no_init -no_splash -threads $threads -exit scripts/clock_report.tcl
        done
      done
      ;;
    top)
      for corner in ss ff; do
        for mode in func shift; do
          name=oduxc.$corner.$mode
          partition_report=$out/oduxc_port.$corner.$mode.rpt
          run_session "$name" env CLOCK_LEVEL=oduxc CLOCK_CORNER=$corner CLOCK_MODE=$mode \
            CLOCK_DB="${CLOCK_TOP_DB:-build/oduxc/cts.odb}" ${CLOCK_TOP_SPEF:+CLOCK_SPEF=$CLOCK_TOP_SPEF} \
            $([ -f "$partition_report" ] && echo "CLOCK_PARTITION_REPORT=$partition_report") \
            CLOCK_REPORT="$out/$name.rpt" CLOCK_THREADS=$threads \
            openroad -no_init -no_splash -threads $threads -exit scripts/clock_report.tcl
        done
      done
      ;;
    taps)
      # Collect each tap's arrival and enable from the four top reports
      # A report without all 19 taps fails, whatever else it holds.
      table=$out/taps.rpt
      verdict=pass
      printf '%-13s %-3s %-6s %9s %11s %11s  %s\n' tap at mode arrival "en. setup" "en. hold" "launch register, its clock" > "$table"
      for corner in ss ff; do
        for mode in func shift; do
          report=$out/oduxc.$corner.$mode.rpt
          if ! awk -v corner=$corner -v mode=$mode '
              BEGIN {
                count = split("band map0 map1", order, " ")
                for (port = 0; port < 8; port++) {
                  order[++count] = "partition" port
                  order[++count] = "pair" port
                }
              }
              /^tap [a-z]/ { arrival[$2] = $3 }
              /^enable [a-z]+[0-9]* +setup / { setup[$2] = $4; hold[$2] = $7; launch[$2] = $10 " at " $12 " ps" }
              /^(PASS|FAIL) tap_spread / { spread = $0 }
              END {
                for (position = 1; position <= count; position++) {
                  tap = order[position]
                  if ((tap in arrival) && (tap in setup)) {
                    complete++
                    printf "%-13s %-3s %-6s %9s %11s %11s  %s\n", tap, corner, mode, arrival[tap], setup[tap], hold[tap], launch[tap]
                  }
                }
                print "  " corner " " mode ": " (spread == "" ? "no tap_spread figure" : spread)
                exit complete == 19 && spread != "" ? 0 : 1
              }' "$report" >> "$table"; then
            echo "clock_reports: FAIL taps, $report does not give all 19 taps with their enables"
            verdict="FAIL"
            failed=1
          fi
        done
      done
      summary+=("$(printf '%-28s %-16s %s' taps "$verdict" "$table")")
      echo "clock_reports: taps $verdict"
      ;;
    flat)
      for corner in ss ff; do
        for mode in func shift; do
          name=flat.$corner.$mode
          run_session "$name" env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT="$out/$name.rpt" \
            sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl
        done
      done
      ;;
    *)
      echo "clock_reports: unknown part $part, expected port, top, taps or flat"
      exit 2
      ;;
  esac
done

# Write the summary
printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "clock_reports: FAIL, see $out/summary.txt"
  exit 1
fi
echo "clock_reports: PASS"
