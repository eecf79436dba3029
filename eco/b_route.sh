#!/usr/bin/env bash
# Revision B's incremental detailed route, one process for each attempt
#
# Usage: eco/b_route.sh THREADS
# ROUTE_STAGE_INPUT, ROUTE_STAGE_OUTPUT and ROUTE_STAGE_REPORT name the
# stage's databases and reports as for eco/vtx_engine_b_route.tcl (the first
# round's when unset); BUILD_DIR, which the Makefile exports, names the
# build folder.
# Each attempt of eco/vtx_engine_b_route.tcl runs in a new OpenROAD process,
# since a router that has stopped with an error keeps what it had loaded.
# An attempt that exits 3 wrote OUTPUT_retry.odb, which the next attempt
# opens; 0 ends the stage, anything else fails it. The script itself counts
# the attempts that end short and fails at the seventh stop or after the
# third pass; this loop stops after nine attempts in any case.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${1:?usage: eco/b_route.sh THREADS}
output=${ROUTE_STAGE_OUTPUT:-5_3_eco}
unset ROUTE_ATTEMPT_INPUT
for attempt in 1 2 3 4 5 6 7 8 9; do
  echo "== detailed route attempt $attempt at $(date +%T)"
  openroad -no_init -no_splash -threads "$threads" -exit eco/vtx_engine_b_route.tcl
  status=$?
  case $status in
    0) exit 0 ;;
    3) export ROUTE_ATTEMPT_INPUT=${output}_retry ;;
    *) echo "detailed route attempt $attempt failed with status $status"; exit "$status" ;;
  esac
done
echo "detailed route: nine attempts ended short"
exit 1
