#!/usr/bin/env bash
# Runs flow/reroute.tcl until the listed nets route clean, in up to 5 attempts.
# A stop of the router names a pin without an access point (DRT-1231), whose
# net is then routed with the listed nets in the next attempt, and so are the
# held nets that met a routed net in a violation of the router's report.
#
# Once an attempt routes clean, the router's DRC runs around its nets in a
# session of its own (flow/route_check_run.tcl) and writes what it finds to
# route_check.txt. The router does not check corner spacing against special
# wiring, so flow/reroute.tcl also lays each held shape as a blockage during
# the route. Blockages carry no end of line either: clean-15's B stepping at
# the top left four M2 end-of-line markers between a routed and a held net,
# which the sign-off's routing check then failed. So the held nets of such
# markers (route_check_nets.txt) are routed with the listed nets in the next
# attempt, and what is left after the fifth goes to the sign-off's routing
# check. (Rerouting them without the blockages, on clean-6's bank, made as
# many new markers as it removed: 4, then 4, then 7.)
#
# THREADS and the REROUTE_ variables of flow/reroute.tcl come from the
# environment.
set -uo pipefail
mkdir -p "$REROUTE_REPORTS"
export REROUTE_PINS=$REROUTE_REPORTS/router_pins.txt
export REROUTE_EXTRA=$REROUTE_REPORTS/extra_nets.txt
rm -f "$REROUTE_PINS" "$REROUTE_EXTRA" "$REROUTE_OUT"
for attempt in 1 2 3 4 5; do
  log=$REROUTE_REPORTS/attempt_$attempt.log
  openroad -exit -no_init -threads "${THREADS:-4}" flow/reroute.tcl 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status == 0 ]]; then
    openroad -exit -no_init -threads "${THREADS:-4}" flow/route_check_run.tcl 2>&1 \
      | tee "$REROUTE_REPORTS/route_check.log"
    [[ ${PIPESTATUS[0]} == 0 ]] || exit 1
    if [[ -s $REROUTE_REPORTS/route_check_nets.txt ]]; then
      if [[ $attempt == 5 ]]; then
        echo "reroute: route check markers between routed and held nets remain after 5 attempts"
        exit 0
      fi
      echo "reroute: the held nets of the route check's markers are routed with the listed nets in attempt $((attempt + 1))"
      cat "$REROUTE_REPORTS/route_check_nets.txt" >>"$REROUTE_EXTRA"
      continue
    fi
    exit 0
  fi
  if [[ $status == 4 ]]; then
    cat "$REROUTE_REPORTS/violation_nets.txt" >>"$REROUTE_EXTRA"
    continue
  fi
  [[ $status == 3 ]] || exit 1
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [[ -z $pin ]]; then
    echo "reroute: the router stopped without DRT-1231"
    exit 1
  fi
  echo "$pin" >>"$REROUTE_PINS"
done
echo "reroute: violations or pins without access points remain after 5 attempts"
exit 1
